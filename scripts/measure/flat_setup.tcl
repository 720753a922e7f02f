# Both levels' netlists as one flat design, one mode and corner, for the
# flat measurements (flat_timing.tcl, clocks_flat.tcl). Sourced with
# measure set to the script's name and measure_fail defined. Environment:
#   MODE=func CORNER=slow TOP_NETLIST=ral_top.v LANE_NETLIST=ral_lane.v TOP_SPEF=ral_top.spef LANE_SPEF=ral_lane.spef
# PARASITICS=estimated takes a lane SPEF estimated from placement and lets the top go without one, and
# CLOCKS=ideal leaves the clocks ideal; both are for development runs only.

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

# The lanes' registers stay out of the port budgets' mean (constraints.tcl)
set flat_instances [lmap lane $lanes {get_full_name $lane}]

# Parasitics: the top's first, then the lane's under each instance
# A net that crosses a lane's boundary is in both SPEFs. Read in the other
# order, OpenSTA left such nets without wire capacitance (2,029 partially
# annotated drivers on top ECO 28's database: the lane pin's clock net read
# 3.3 to 4.5 fF of pins and no wire, against 10.5 fF of wire this way, and
# u_lane0/sts_marker 1.2 fF against 8.3 fF), so the lane boundary read fast.
# LANES_FIRST=1 reads them in the other order, for the planted case only.
set lanes_first [expr {[info exists ::env(LANES_FIRST)] && $::env(LANES_FIRST)}]
if {$lanes_first} {
  puts "NOTE $measure: lane SPEFs read before the top's, a planted case"
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
}
if {[info exists ::env(TOP_SPEF)] && [file exists $::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
} elseif {$parasitics eq "estimated"} {
  puts "NOTE $measure: the top's own nets have no parasitics, for development before routing"
} else {
  measure_fail "no SPEF of the top (TOP_SPEF)"
}
if {!$lanes_first} {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
}
if {$parasitics eq "estimated"} {
  puts "NOTE $measure: lane parasitics estimated from placement, for development before routing"
}
# Drivers with some of their nets' loads unannotated
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  measure_fail "report_parasitic_annotation gave no count of partially annotated drivers"
}
puts "FIGURE $measure parasitics partially_unannotated_drivers $partial"
if {$parasitics ne "estimated" && $partial > 0} {
  measure_fail "$partial drivers with partially annotated nets"
}

# Constraints of the mode
source [file join [file dirname [info script]] constraints.tcl]

