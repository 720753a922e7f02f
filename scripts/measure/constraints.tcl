# The SDC of a measurement and its clocks, shared by timing_setup.tcl and
# flat_setup.tcl; sourced at the top level with measure, sdc and clocks set.
# The flow's RAL_SCAN_FREE is cleared, so that scan_en and test_mode are
# held as in sign-off.
unset -nocomplain ::env(RAL_SCAN_FREE)
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE $measure: ideal clocks, for development before the clock tree"
}
