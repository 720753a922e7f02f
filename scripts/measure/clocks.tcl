# Clock insertion and skew of core_clk and rclk in the lane, one corner
# LEVEL=ral_lane DATABASE=ral_lane.odb CORNER=slow SPEF=ral_lane.spef openroad -no_init -exit scripts/measure/clocks.tcl
# Insertion counts from the lane's clock pin: the arrival just inside the
# pin (at the loads of the port's net), which holds the SDC's driving cell,
# is taken off each register's arrival. Delays are the corner's with the
# SDC's late on-chip-variation derate, the conditions of the targets. The
# top, with its lanes, is measured flat by clocks_flat.tcl.

set measure clocks
source [file dirname [info script]]/timing_setup.tcl
if {$clocks ne "propagated"} {
  measure_fail "clock insertion needs propagated clocks"
}
if {$level ne "ral_lane"} {
  measure_fail "the top is measured by clocks_flat.tcl"
}

# Arrival just inside a clock's port, at the loads of the net of its name
proc port_arrival {port} {
  set arrivals [lmap pin [get_pins -quiet -of_objects [get_nets -quiet $port]] {
    get_property $pin arrival_max_rise
  }]
  if {[llength $arrivals] == 0} {
    measure_fail "nothing on the net of port $port"
  }
  tcl::mathfunc::min {*}$arrivals
}

# Latest rising arrival at each register clock pin of a clock. Every flop
# takes the rising edge, and each clock's edge is at 0.
proc sink_arrivals {clock} {
  set origin [port_arrival $clock]
  puts [format "FIGURE clocks clock %s port_arrival_ps %.1f" $clock $origin]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [list [expr {[get_property $pin arrival_max_rise] - $origin}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

proc report_clock {clock arrivals insertion_limit skew_limit} {
  if {[llength $arrivals] == 0} {
    measure_fail "no registers on $clock"
  }
  lassign [lindex $arrivals 0] earliest first_sink
  lassign [lindex $arrivals end] latest last_sink
  set skew [expr {$latest - $earliest}]
  puts [format "FIGURE clocks clock %s sinks %d insertion_ps %.1f earliest_ps %.1f skew_ps %.1f" \
    $clock [llength $arrivals] $latest $earliest $skew]
  puts "FIGURE clocks clock $clock latest_sink $last_sink"
  puts "FIGURE clocks clock $clock earliest_sink $first_sink"
  set misses 0
  if {$latest > $insertion_limit} {
    puts "MISS clocks $clock insertion [format %.1f $latest] ps over $insertion_limit ps"
    incr misses
  }
  if {$skew > $skew_limit} {
    puts "MISS clocks $clock skew [format %.1f $skew] ps over $skew_limit ps"
    incr misses
  }
  return $misses
}

set misses 0
incr misses [report_clock core_clk [sink_arrivals core_clk] 600 100]
incr misses [report_clock rclk [sink_arrivals rclk] 350 80]

if {$misses} {
  measure_fail "$misses bounds missed"
}
puts "MEASURE clocks PASS"
