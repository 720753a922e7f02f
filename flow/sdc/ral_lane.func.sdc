# ral_lane, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name rclk -period 7999 [get_ports rclk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 240 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins
# Scan enable and test mode are held low in functional mode. The
# implementation flow sets RAL_SCAN_FREE to leave them free, so that the
# shift paths are repaired for hold as well.
if {![info exists ::env(RAL_SCAN_FREE)]} {
  # no scan shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # no test mode in functional mode
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Flow only. scan_en changes between shift and capture of a 100 MHz scan
  # clock, so its tree needs to settle within a fraction of that cycle, not
  # within a core_clk cycle or the crossing bound.
  set_max_delay 2000 -from [get_ports scan_en]
  # static between shifts, no hold relation
  set_false_path -hold -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Core interface from the band registers above the lane
set core [at_mean_arrival core_clk]
set band_inputs [get_ports {core_rst frm_start ramp_* res_*}]
set_input_delay {*}$core -max 355 $band_inputs
set_input_delay {*}$core -min 0 $band_inputs
set band_outputs [get_ports {spec_* xsp_* sts_ready sts_member sts_locked sts_overflow sts_hop_pos*}]
set_output_delay {*}$core -max 355 $band_outputs
set_output_delay {*}$core -min 0 $band_outputs

# Release group, one hop to the central register and back
set release_inputs [get_ports {frm_release frm_join frm_drop frm_hop_pos*}]
set_input_delay {*}$core -max 533 $release_inputs
set_input_delay {*}$core -min 0 $release_inputs
set_output_delay {*}$core -max 533 [get_ports sts_marker]
set_output_delay {*}$core -min 0 [get_ports sts_marker]

# SerDes input, against the rclk pin
set_input_delay -clock rclk -max 4200 [get_ports {rx_data* rx_valid}]
set_input_delay -clock rclk -min 400 [get_ports {rx_data* rx_valid}]

# Scan chains 0 to 2 hold rclk flops, 3 to 7 core_clk flops
set recovered [at_mean_arrival rclk]
set rclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$recovered -max 1600 $rclk_scan_in
set_input_delay {*}$recovered -min 0 $rclk_scan_in
set rclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$recovered -max 1600 $rclk_scan_out
set_output_delay {*}$recovered -min 0 $rclk_scan_out
set core_scan_in [get_ports {scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 177.8 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 177.8 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Test pins, timed from core_clk
# They are static in every mode, so their paths into the rclk domain fall
# under the crossing bound below and need no delay of their own.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 177.8 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# Crossings between rclk and core_clk
# Gray pointers, elastic-buffer words, the flush handshake and the lock and
# error status cross through synchronizers or behind a synchronized pointer.
# Each is bounded to 800 ps so that the pointer bits arrive within the skew
# that the buffer depth was sized on, and hold between the clocks is void.
set_max_delay 800 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks core_clk]
# same, core_clk to rclk (read pointer and flush acknowledge)
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rclk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks rclk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rclk]

# Lane reset
# rrst_n is asserted asynchronously and released through the reset
# synchronizer, so it has no clock. It is bounded like the crossings.
set_max_delay 800 -ignore_clock_latency -from [get_ports rrst_n]
if {![info exists ::env(RAL_SCAN_FREE)]} {
  # asynchronous input, no hold relation
  set_false_path -hold -from [get_ports rrst_n]
} else {
  # Flow only. Scan shift times the SerDes inputs and the lane reset from a
  # zero minimum input delay against rclk, and test mode takes rrst_n
  # straight to the reset synchronizer's flops and the rclk reset tree. The
  # flow repairs hold and removal against the lower of the two modes'
  # minimums, since it reads one SDC.
  set_input_delay -clock rclk -min 0 [get_ports {rx_data* rx_valid}]
  set_input_delay -clock rclk 0 [get_ports rrst_n]
}
