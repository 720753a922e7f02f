# Lane netlist and parasitics estimated from placement, for development runs of flat timing before routing
# DATABASE=ral_lane.odb NETLIST=ral_lane.v SPEF=ral_lane.spef openroad -no_init -exit scripts/measure/lane_views.tcl

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
foreach library [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc [file dirname [info script]]/../../flow/sdc/ral_lane.func.sdc
source $flow_home/platforms/asap7/setRC.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
