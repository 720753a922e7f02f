# Setup and hold of the top with its eight lanes as one flat netlist, one mode and corner
# MODE=func CORNER=slow TOP_NETLIST=ral_top.v LANE_NETLIST=ral_lane.v TOP_SPEF=ral_top.spef LANE_SPEF=ral_lane.spef
#   sta -no_init -no_splash -exit scripts/measure/flat_timing.tcl
# PARASITICS=estimated takes a lane SPEF estimated from placement and lets the top go without one, and
# CLOCKS=ideal leaves the clocks ideal; both are for development runs only.

proc measure_fail {message} {
  puts "MEASURE flat FAIL: $message"
  exit 1
}

foreach name {MODE CORNER TOP_NETLIST LANE_NETLIST LANE_SPEF} {
  if {![info exists ::env($name)]} {
    measure_fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc [file normalize [file dirname [info script]]/../../flow/sdc/ral_top.$mode.sdc]
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(LANE_SPEF) $sdc] {
  if {![file exists $file]} {
    measure_fail "no file $file"
  }
}

# Libraries of the corner
if {![dict exists {slow SS fast FF} $corner]} {
  measure_fail "unknown corner $corner"
}
set flavour [dict get {slow SS fast FF} $corner]
set libraries [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${flavour}_nldm_2*.lib*]
if {[llength $libraries] < 15} {
  measure_fail "standard-cell Liberty of corner $corner not found under $flow_home"
}
lappend libraries $flow_home/platforms/asap7/lib/NLDM/fakeram_256x64.lib
lappend libraries $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
foreach library $libraries {
  read_liberty $library
}

# Both levels' netlists, linked flat
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ral_top
set lanes [get_cells -filter "ref_name == ral_lane"]
if {[llength $lanes] != 8} {
  measure_fail "[llength $lanes] lane instances, eight expected"
}

# Parasitics, the lane's under each instance
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}
if {[info exists ::env(TOP_SPEF)] && [file exists $::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
} elseif {$parasitics eq "estimated"} {
  puts "NOTE flat: the top's own nets have no parasitics, for development before routing"
} else {
  measure_fail "no SPEF of the top (TOP_SPEF)"
}
if {$parasitics eq "estimated"} {
  puts "NOTE flat: lane parasitics estimated from placement, for development before routing"
}

# Constraints of the mode
unset -nocomplain ::env(RAL_SCAN_FREE)
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE flat: ideal clocks, for development before the clock tree"
}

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
