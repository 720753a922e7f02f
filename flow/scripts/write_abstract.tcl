# Interim lane views for the top: LEF and one Liberty view a corner
# DATABASE=placed.odb OUTPUT=folder CORNER=slow openroad -exit write_abstract.tcl
# The views come from the placed lane with ideal clocks, so the top's
# floorplan and placement can start before the lane is routed. Each corner
# is written in a session of its own, since a session with several corners
# gives every view the slow clock-to-output.

set database $::env(DATABASE)
set output $::env(OUTPUT)
set corner $::env(CORNER)
set flavour [dict get {slow SS fast FF} $corner]
set libraries [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${flavour}_nldm_2*.lib*]
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc [file dirname [info script]]/../sdc/ral_lane.func.sdc
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement

file mkdir $output
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/ral_lane.lef
}
write_timing_model -library_name ral_lane_$corner $output/ral_lane_$corner.lib
