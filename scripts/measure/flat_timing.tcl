# Setup and hold of the top with its eight lanes as one flat netlist, one mode and corner
# MODE=func CORNER=slow TOP_NETLIST=ral_top.v LANE_NETLIST=ral_lane.v TOP_SPEF=ral_top.spef LANE_SPEF=ral_lane.spef
#   sta -no_init -no_splash -exit scripts/measure/flat_timing.tcl
# PARASITICS=estimated takes a lane SPEF estimated from placement and lets the top go without one, and
# CLOCKS=ideal leaves the clocks ideal; both are for development runs only.

proc measure_fail {message} {
  puts "MEASURE flat FAIL: $message"
  exit 1
}

set measure flat
source [file join [file dirname [info script]] flat_setup.tcl]

# The lane's own crossings, which its SDC bounds inside the block and the
# top's SDC cannot see. Flat, each lane's rclk is the top's rclkN.
foreach lane $lanes {
  # the clock on the lane's own rclk net, seen at the cells it reaches
  set rclk {}
  foreach pin [get_pins -of_objects [get_nets [get_full_name $lane]/rclk]] {
    lappend rclk {*}[get_property $pin clocks]
  }
  set rclk [lsort -unique $rclk]
  if {[llength $rclk] != 1} {
    measure_fail "[get_full_name $lane]/rclk has no single clock"
  }
  # lane crossings, Gray pointers and flush handshake behind synchronizers
  set_max_delay 800 -ignore_clock_latency -from $rclk -to [get_clocks core_clk]
  # same, core_clk to the lane's rclk
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $rclk
  # no hold relation between asynchronous clocks
  set_false_path -hold -from $rclk -to [get_clocks core_clk]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks core_clk] -to $rclk
}

puts "FIGURE flat mode $mode"
puts "FIGURE flat corner $corner"
puts "FIGURE flat parasitics $parasitics"
puts "FIGURE flat clocks $clocks"
puts "FIGURE flat instances [llength [get_cells -hierarchical *]]"

# Worst paths
set failures 0
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  puts [format "FIGURE flat %s_slack_ps %.1f" $check $slack]
  puts "FIGURE flat ${check}_endpoint [get_full_name [get_property $worst endpoint]]"
  report_checks -path_delay $delay -group_path_count 3 -format end
  report_checks -path_delay $delay -fields {slew cap fanout} -digits 1
  if {$slack < 0.0} {
    puts "MISS flat $check slack [format %.1f $slack] ps in $mode at $corner"
    incr failures
  }
}

if {$failures} {
  measure_fail "negative slack"
}
puts "MEASURE flat PASS"
