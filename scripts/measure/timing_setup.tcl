# One corner of a level in functional mode, for the timing measurements
# Sourced with measure set to the script's name. Environment:
#   LEVEL ral_lane or ral_top, DATABASE, CORNER slow or fast,
#   SPEF from the routed database, or PARASITICS=estimated before routing,
#   CLOCKS=ideal before the clock tree, LANE_VIEWS for the top's lane Liberty

proc measure_fail {message} {
  puts "MEASURE $::measure FAIL: $message"
  exit 1
}

foreach name {LEVEL DATABASE CORNER} {
  if {![info exists ::env($name)]} {
    measure_fail "$name is not set"
  }
}
set level $::env(LEVEL)
set database $::env(DATABASE)
set corner $::env(CORNER)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc [file normalize [file dirname [info script]]/../../flow/sdc/$level.func.sdc]

# Libraries of the corner
if {![dict exists {slow SS fast FF} $corner]} {
  measure_fail "unknown corner $corner"
}
set flavour [dict get {slow SS fast FF} $corner]
set libraries [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${flavour}_nldm_2*.lib*]
if {$level eq "ral_top"} {
  if {![info exists ::env(LANE_VIEWS)]} {
    measure_fail "LANE_VIEWS is not set"
  }
  lappend libraries $flow_home/platforms/asap7/lib/NLDM/fakeram_256x64.lib
  lappend libraries $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
  lappend libraries $::env(LANE_VIEWS)/ral_lane_$corner.lib
}
if {[llength $libraries] < 15} {
  measure_fail "standard-cell Liberty of corner $corner not found under $flow_home"
}
foreach library $libraries {
  if {![file exists $library]} {
    measure_fail "no Liberty $library"
  }
  read_liberty $library
}

# Database and constraints
if {![file exists $database]} {
  measure_fail "no database $database"
}
read_db $database

# Parasitics from the SPEF are read ahead of the SDC, whose port budgets
# count from the clock arrivals.
if {$parasitics eq "spef"} {
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  if {$spef eq "" || ![file exists $spef]} {
    measure_fail "no SPEF '$spef' (a development run may estimate parasitics instead)"
  }
  read_spef $spef
} elseif {$parasitics ne "estimated"} {
  measure_fail "unknown parasitics $parasitics"
}
source [file join [file dirname [info script]] constraints.tcl]

if {$parasitics eq "estimated"} {
  source $flow_home/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE $measure: parasitics estimated from placement, for development before routing"
}
puts "FIGURE $measure design $level"
puts "FIGURE $measure corner $corner"
puts "FIGURE $measure parasitics $parasitics"
puts "FIGURE $measure clocks $clocks"
