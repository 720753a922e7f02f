# Netlist of a placed level for the scan shift simulation
# DATABASE=placed.odb NETLIST=level.v openroad -exit scan_netlist.tcl

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
