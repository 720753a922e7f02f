# Bad constraints: the lane's SDC with one exception on a port that does not exist
source flow/sdc/ral_lane.func.sdc
# deliberate fault: no such port
set_false_path -hold -from [get_ports rx_ready]
