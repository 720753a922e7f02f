# Clock insertion and skew of core_clk and rclk, one corner
# LEVEL=ral_lane DATABASE=ral_lane.odb CORNER=slow SPEF=ral_lane.spef openroad -no_init -exit scripts/measure/clocks.tcl
# LEVEL=ral_top ... LANE_FIGURES=lane_clocks_slow.log adds each lane's own insertion to its pin's arrival

set measure clocks
source [file dirname [info script]]/timing_setup.tcl
if {$clocks ne "propagated"} {
  measure_fail "clock insertion needs propagated clocks"
}

# Latest rising arrival at each register clock pin of a clock. Every flop
# takes the rising edge, and each clock's edge is at 0.
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ral_lane"} {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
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
if {$level eq "ral_lane"} {
  incr misses [report_clock core_clk [sink_arrivals core_clk] 600 100]
  incr misses [report_clock rclk [sink_arrivals rclk] 350 80]
} else {
  # Each lane's flops stand at its core_clk pin's arrival plus the lane's
  # own earliest and latest insertion from its run at this corner.
  if {![info exists ::env(LANE_FIGURES)] || ![file exists $::env(LANE_FIGURES)]} {
    measure_fail "no lane figures (LANE_FIGURES) for corner $corner"
  }
  set file [open $::env(LANE_FIGURES)]
  set text [read $file]
  close $file
  if {![regexp -line "^FIGURE clocks corner $corner$" $text]
      || ![regexp -line {^FIGURE clocks clock core_clk sinks \d+ insertion_ps (\S+) earliest_ps (\S+)} $text -> lane_latest lane_earliest]} {
    measure_fail "$::env(LANE_FIGURES) has no core_clk figures of corner $corner"
  }
  set arrivals [sink_arrivals core_clk]
  set lanes [get_cells -filter "ref_name == ral_lane"]
  if {[llength $lanes] != 8} {
    measure_fail "[llength $lanes] lane instances, eight expected"
  }
  foreach lane $lanes {
    set name [get_full_name $lane]
    set pin_arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
    puts [format "FIGURE clocks lane %s core_clk_pin_ps %.1f" $name $pin_arrival]
    lappend arrivals [list [expr {$pin_arrival + $lane_earliest}] "$name (earliest flop)"]
    lappend arrivals [list [expr {$pin_arrival + $lane_latest}] "$name (latest flop)"]
  }
  incr misses [report_clock core_clk [lsort -real -index 0 $arrivals] 600 100]
}

if {$misses} {
  measure_fail "$misses bounds missed"
}
puts "MEASURE clocks PASS"
