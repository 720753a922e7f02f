# ral_lane, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks, 100 MHz on both
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk rclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins
# scan shift in this mode
set_case_analysis 1 [get_ports scan_en]
# test mode in this mode, so the reset pins drive the resets directly
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Every port at a fifth of the period
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst frm_* ramp_* res_* scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {spec_* xsp_* sts_* scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set recovered [at_mean_arrival rclk]
set serdes_inputs [get_ports {rx_data* rx_valid rrst_n scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$recovered -max 2000 $serdes_inputs
set_input_delay {*}$recovered -min 0 $serdes_inputs
set serdes_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$recovered -max 2000 $serdes_outputs
set_output_delay {*}$recovered -min 0 $serdes_outputs

# Crossings between rclk and core_clk
# The two clocks stay asynchronous in shift. Chains never mix the domains,
# so only the synchronizers cross, bounded as in functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks core_clk]
# same, core_clk to rclk
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rclk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks rclk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rclk]
