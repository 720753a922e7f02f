# Test mode net before repair_design

# The flow's SDC holds test_mode at 0, and repair_design leaves a net under
# case analysis alone, as buffer_ports did. Its port drives the eight lanes
# across the die, so the case is lifted for this step, and the net gets a
# port buffer here and repeaters from repair_design.
unset_case_analysis [get_ports test_mode]
set box [[[ord::get_db_block] findBTerm test_mode] getBBox]
set x [ord::dbu_to_microns [$box xCenter]]
set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_R -buffer_name test_mode_port_buffer -location [list $x $y]

# DFE columns released
# Global placement has put each DFE stage in its column. The detailed
# placer's improvement step stops on the fences (DPL-0400), so they are
# removed here, and the registers stay where they are.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
