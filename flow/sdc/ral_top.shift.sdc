# ral_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks, 100 MHz on all
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rclk$lane -period 10000 [get_ports rclk$lane]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Test pins
# scan shift in this mode
set_case_analysis 1 [get_ports scan_en]
# test mode in this mode, so the reset pins drive the resets directly
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset pin inactive while it shifts (the
# specification, Scan chains): a reset is applied between shifts, not timed
# against them. Timed as data, core_rst_n was caught by the 800 ps bound
# between the core and bus clocks where it resets the AHB unit's registers.
set_case_analysis 1 [get_ports {core_rst_n hrst_n rrst*_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Every port at a fifth of the period
set core [at_mean_arrival core_clk]
set bus [at_mean_arrival hclk]
set core_inputs [get_ports {main_tdata* main_tvalid resid_tready dfe_in* core_rst_n}]
set core_outputs [get_ports {main_tready resid_tdata* resid_tvalid dfe_out*}]
# Top chain 0 is on hclk, top chains 1 to 14 on core_clk, and lane i's
# chains from port 15 + 8i, 0 to 2 on rclk and 3 to 7 on core_clk
set top_chains 15
set lane_chains 8
set core_scan_in {}
set core_scan_out {}
for {set bit 1} {$bit < $top_chains} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
foreach lane {0 1 2 3 4 5 6 7} {
  set rclk_inputs [get_ports [list lane${lane}_data* lane${lane}_valid rrst${lane}_n]]
  set rclk_outputs {}
  for {set chain 0} {$chain < $lane_chains} {incr chain} {
    set bit [expr {$top_chains + $lane_chains * $lane + $chain}]
    if {$chain < 3} {
      lappend rclk_inputs [get_ports "scan_in\[$bit\]"]
      lappend rclk_outputs [get_ports "scan_out\[$bit\]"]
    } else {
      lappend core_scan_in "scan_in\[$bit\]"
      lappend core_scan_out "scan_out\[$bit\]"
    }
  }
  set_input_delay -clock rclk$lane -max 2000 $rclk_inputs
  set_input_delay -clock rclk$lane -min 0 $rclk_inputs
  set_output_delay -clock rclk$lane -max 2000 $rclk_outputs
  set_output_delay -clock rclk$lane -min 0 $rclk_outputs
}
set_input_delay {*}$core -max 2000 [concat $core_inputs [get_ports $core_scan_in]]
set_input_delay {*}$core -min 0 [concat $core_inputs [get_ports $core_scan_in]]
set_output_delay {*}$core -max 2000 [concat $core_outputs [get_ports $core_scan_out]]
set_output_delay {*}$core -min 0 [concat $core_outputs [get_ports $core_scan_out]]

set ahb_inputs [get_ports {ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hsel ahb_hready hrst_n scan_in[0]}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[0]}]
set_input_delay {*}$bus -max 2000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 2000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Crossings between hclk and core_clk
# The clocks stay asynchronous in shift. Chains never mix the domains, so
# only the synchronizers cross, bounded as in functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# same, core_clk to hclk
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
