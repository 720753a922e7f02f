# ral_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rclk$lane -period 7999 [get_ports rclk$lane]
}
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 240 [get_clocks rclk*]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Test pins
# Scan enable and test mode are held low in functional mode. The
# implementation flow sets RAL_SCAN_FREE to leave scan_en free, so that the
# shift paths are repaired for hold as well.
if {![info exists ::env(RAL_SCAN_FREE)]} {
  # no scan shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # no test mode in functional mode
  set_case_analysis 0 [get_ports test_mode]
} else {
  # test_mode only selects the reset bypass, whose paths shift mode times
  # at its 10 ns period. Left free here, the bypass would put each reset
  # port's 800 ps bound on its whole reset tree, so the flow holds it low.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# SerDes lanes, against each rclk pin
foreach lane {0 1 2 3 4 5 6 7} {
  set serdes [get_ports [list lane${lane}_data* lane${lane}_valid]]
  set_input_delay -clock rclk$lane -max 4000 $serdes
  set_input_delay -clock rclk$lane -min 500 $serdes
}

# Main stream in, residual out and the DFE bus
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {main_tdata* main_tvalid resid_tready}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_outputs [get_ports {main_tready resid_tdata* resid_tvalid}]
set_output_delay {*}$core -max 360 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 400 [get_ports dfe_in*]
set_input_delay {*}$core -min 0 [get_ports dfe_in*]
set_output_delay {*}$core -max 400 [get_ports dfe_out*]
set_output_delay {*}$core -min 0 [get_ports dfe_out*]

# AHB-Lite
set bus [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hsel ahb_hready}]
set_input_delay {*}$bus -max 2000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus -max 2000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Scan chains
# Top chain 0 holds the hclk flops and chains 1 to 14 the core_clk flops.
# Lane i's chains 0 to 2 hold its rclk flops and 3 to 7 its core_clk flops,
# at scan ports 15 + 8i onwards.
set top_chains 15
set lane_chains 8
set_input_delay {*}$bus -max 800 [get_ports {scan_in[0]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus -max 800 [get_ports {scan_out[0]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set bit 1} {$bit < $top_chains} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
foreach lane {0 1 2 3 4 5 6 7} {
  set rclk_scan_in {}
  set rclk_scan_out {}
  for {set chain 0} {$chain < $lane_chains} {incr chain} {
    set bit [expr {$top_chains + $lane_chains * $lane + $chain}]
    if {$chain < 3} {
      lappend rclk_scan_in "scan_in\[$bit\]"
      lappend rclk_scan_out "scan_out\[$bit\]"
    } else {
      lappend core_scan_in "scan_in\[$bit\]"
      lappend core_scan_out "scan_out\[$bit\]"
    }
  }
  set_input_delay -clock rclk$lane -max 1600 [get_ports $rclk_scan_in]
  set_input_delay -clock rclk$lane -min 0 [get_ports $rclk_scan_in]
  set_output_delay -clock rclk$lane -max 1600 [get_ports $rclk_scan_out]
  set_output_delay -clock rclk$lane -min 0 [get_ports $rclk_scan_out]
}
set_input_delay {*}$core -max 177.8 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 177.8 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Test pins, timed from core_clk
# They are static in every mode, so their paths into the hclk domain fall
# under the crossing bound below and need no delay of their own.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 177.8 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
if {[info exists ::env(RAL_SCAN_FREE)]} {
  # Left free in the flow, scan_en still switches only between shift and
  # capture at the shift clock's pace, so its own paths get the shift period
  # as a bound. They keep their hold check.
  set_max_delay 10000 -from [get_ports scan_en]
}

# Crossings between hclk and core_clk
# The AHB request and acknowledge cross through two-flop synchronizers, and
# address and data are held stable while they are qualified. Each path is
# bounded to 800 ps, and hold between the clocks is void.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# same, core_clk to hclk (acknowledge and read data)
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Resets
# core_rst_n and each rrstN_n are asserted asynchronously and released
# through a reset synchronizer in their own domain, so they have no clock.
# Each is bounded like the crossings.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n rrst*_n}]
# asynchronous inputs, no hold relation
set_false_path -hold -from [get_ports {core_rst_n rrst*_n}]
# hrst_n is asserted asynchronously but released on an hclk edge, as AHB-Lite
# has it, and its rise must take HREADYOUT low through a gate before the
# master's next edge. Its release is therefore timed as hclk data, with a
# reset pin's input budget of a fifth of the period.
set_input_delay {*}$bus -max 800 [get_ports hrst_n]
set_input_delay {*}$bus -min 0 [get_ports hrst_n]
# The reset synchronizer is built to take a release close to an hclk edge,
# so its removal check is void.
set_false_path -hold -from [get_ports hrst_n] -to [all_registers]
# The gate forces HREADYOUT high and HRESP low while hrst_n is low, so that
# the slave answers at once in reset. The fall holds the master in the same
# reset, so nothing samples the forced values then.
set_false_path -fall_from [get_ports hrst_n] -to [get_ports {ahb_hreadyout ahb_hresp}]
