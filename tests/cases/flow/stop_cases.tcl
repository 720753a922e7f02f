# Faults for the stops at global placement
# FAULT=unmatched|unconstrained|supply DATABASE=placed.odb SCRATCH=folder openroad -exit stop_cases.tcl
# Each case must make flow/scripts/global_place_checks.tcl fail.

set fault $::env(FAULT)
foreach library [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::env(LOG_DIR) $::env(SCRATCH)/stop_$fault
file mkdir $::env(LOG_DIR)

set sdc flow/sdc/ral_lane.func.sdc
switch $fault {
  unmatched {
    set sdc tests/cases/flow/unmatched.sdc
  }
  unconstrained {
    set sdc tests/cases/flow/no_rclk.sdc
  }
  supply {
    set block [ord::get_db_block]
    set island [odb::dbNet_create $block VDD_ISLAND]
    $island setSigType POWER
    $island setSpecial
    set inst [lindex [$block getInsts] 0]
    [$inst findITerm VDD] connect $island
  }
  default {
    error "unknown fault $fault"
  }
}

# The SDC is read into the log that the stops read, as the floorplan does
utl::teeFileBegin $::env(LOG_DIR)/2_1_floorplan.log
read_sdc $sdc
utl::teeFileEnd

source flow/scripts/global_place_checks.tcl
