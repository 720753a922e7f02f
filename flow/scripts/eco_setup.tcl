# Shared by the ECO scripts on the routed top (eco_top.tcl, eco_vt.tcl):
# settings from the environment, the database with both corners, its SPEF
# and the functional SDC, and slack queries. Sourced at the top level.
# Needs DATABASE, SPEF, SDC and OUTPUT; SPEF_FAST, MACRO_LIBS_SLOW,
# MACRO_LIBS_FAST and THREADS are optional.

foreach name {DATABASE SPEF SDC OUTPUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 90 "$name is not set."
  }
}
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set_thread_count [setting THREADS 4]

# Both corners, with the macros' views
define_corners slow fast
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach {corner code} {slow SS fast FF} {
  foreach library [glob $platform/asap7sc7p5t_*VT_${code}_nldm_2\[12\]*.lib*] {
    read_liberty -corner $corner $library
  }
  foreach library [setting MACRO_LIBS_[string toupper $corner] {}] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DATABASE)
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set spef(slow) $::env(SPEF)
set spef(fast) [setting SPEF_FAST $::env(SPEF)]
read_spef -corner slow $spef(slow)
read_spef -corner fast $spef(fast)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Margins for the lane's timing views, for the ECO's own judgement only
# The views give one table per arc and pin, and flat timing of both
# levels' netlists and parasitics (scripts/measure/flat_timing.tcl) reads
# the lane boundary less kindly than they do: on the final top database,
# a lane output's clock-to-output at the slow corner came 47 ps earlier
# than the view's, derated, and a lane input's setup 22 ps tighter.
# LANE_EARLY_DERATE scales the views' delay arcs on early paths (hold at
# the top's registers that lane outputs feed), and LANE_SETUP_UNCERTAINTY
# replaces the SDC's setup uncertainty, in ps, at the lanes' core_clk pins
# (setup of the lanes' inputs). Both are off unless set; sign-off's SDC
# has neither.
set lane_early_derate [setting LANE_EARLY_DERATE {}]
if {$lane_early_derate ne ""} {
  set_timing_derate -early -cell_delay $lane_early_derate [get_lib_cells */ral_lane]
}
set lane_setup_uncertainty [setting LANE_SETUP_UNCERTAINTY {}]
if {$lane_setup_uncertainty ne ""} {
  set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == ral_lane" *] -filter "name == core_clk"]
  if {[llength $lane_clock_pins] != 8} {
    utl::error FLW 89 "[llength $lane_clock_pins] lane core_clk pins, eight expected."
  }
  set_clock_uncertainty -setup $lane_setup_uncertainty $lane_clock_pins
}

# Worst slack of the paths through a pin, and to a pin, at one corner
proc through_slack {pin min_max corner} {
  set paths [find_timing_paths -through $pin -path_delay $min_max -scenes $corner -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

proc pin_slack {pin min_max corner} {
  set paths [find_timing_paths -to $pin -path_delay $min_max -scenes $corner -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}
