# Clock insertion and skew of core_clk over the top and its eight lanes as
# one flat design, one corner
# CORNER=slow TOP_NETLIST=ral_top.v LANE_NETLIST=ral_lane.v TOP_SPEF=ral_top.spef LANE_SPEF=ral_lane.spef
#   sta -no_init -no_splash -exit scripts/measure/clocks_flat.tcl
# Insertion counts from the top's core_clk pin to the clock pin of every
# register, the lanes' own included: the arrival just inside the pin (at
# the loads of the port's net), which holds the SDC's driving cell, is
# taken off each register's arrival. Delays are the corner's with the SDC's
# late on-chip-variation derate, the conditions of the targets. A lane's
# registers are timed through its own netlist and parasitics, so the lane's
# clock pin is driven by the top's tree as it is, not by the driving cell
# of the lane's own runs.
# PARASITICS=estimated is for the planted case and development runs only.

proc measure_fail {message} {
  puts "MEASURE clocks FAIL: $message"
  exit 1
}

set measure clocks
set ::env(MODE) func
source [file join [file dirname [info script]] flat_setup.tcl]
if {$clocks ne "propagated"} {
  measure_fail "clock insertion needs propagated clocks"
}

set loads [get_pins -quiet -of_objects [get_nets -quiet core_clk]]
if {[llength $loads] == 0} {
  measure_fail "nothing on the net of port core_clk"
}
set origin [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]

# Latest rising arrival at each register clock pin; every flop takes the
# rising edge. Per lane, its earliest and latest register too.
set arrivals {}
set lane_names [lmap lane $lanes {get_full_name $lane}]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrival [expr {[get_property $pin arrival_max_rise] - $origin}]
  lappend arrivals [list $arrival $name]
  set lane [lindex [split $name /] 0]
  if {$lane in $lane_names} {
    dict lappend per_lane $lane $arrival
  }
}
if {[llength $arrivals] == 0} {
  measure_fail "no registers on core_clk"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest first_sink
lassign [lindex $arrivals end] latest last_sink
set skew [expr {$latest - $earliest}]

puts "FIGURE clocks design ral_top"
puts "FIGURE clocks view flat"
puts "FIGURE clocks corner $corner"
puts "FIGURE clocks parasitics $parasitics"
puts [format "FIGURE clocks clock core_clk port_arrival_ps %.1f" $origin]
foreach lane [lsort $lane_names] {
  if {![info exists per_lane] || ![dict exists $per_lane $lane]} {
    measure_fail "no core_clk register found inside $lane"
  }
  set values [dict get $per_lane $lane]
  puts [format "FIGURE clocks lane %s registers %d earliest_ps %.1f latest_ps %.1f" $lane [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "FIGURE clocks clock core_clk sinks %d insertion_ps %.1f earliest_ps %.1f skew_ps %.1f" \
  [llength $arrivals] $latest $earliest $skew]
puts "FIGURE clocks clock core_clk latest_sink $last_sink"
puts "FIGURE clocks clock core_clk earliest_sink $first_sink"

set misses 0
if {$latest > 600} {
  puts "MISS clocks core_clk insertion [format %.1f $latest] ps over 600 ps"
  incr misses
}
if {$skew > 100} {
  puts "MISS clocks core_clk skew [format %.1f $skew] ps over 100 ps"
  incr misses
}
if {$misses} {
  measure_fail "$misses bounds missed"
}
puts "MEASURE clocks PASS"
