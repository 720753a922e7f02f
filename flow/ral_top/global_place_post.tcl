# Scan enable released after global placement

unset_disable_timing [get_ports scan_en]
unset_dont_touch [get_nets scan_en]

# Port buffer now, tree from repair_design in the next step
set box [[[ord::get_db_block] findBTerm scan_en] getBBox]
set x [ord::dbu_to_microns [$box xCenter]]
set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_en_port_buffer -location [list $x $y]

# Scan chains by location, as at the lane, behind the scan_en port buffer
source [file dirname [info script]]/../scripts/scan_stitch.tcl

source [file dirname [info script]]/../scripts/global_place_checks.tcl
