# Catalina-RAL top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size 18,000 cells of the top's own; this is the ceiling
cells = 36000

[limits]
# 3% per rail in all: 2% at the top, 1% inside a lane
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
# Gray pointer buses and every other crossing
max_delay_ns = 0.8

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# SerDes lanes, south edge, launched 0.5 to 4.0 ns after rclkN rises at its pin
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.5, 4.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# main stream in (west) and residual out (east), AXI4-Stream
[[timing.port]]
name = "main_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "resid_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# DFE pass-through, west to east
[[timing.port]]
name = "dfe_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite, north
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan data, a fifth of the period in both modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every other port: clocks and resets in both modes, and all ports in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
# each SRAM is taken at 3 mW for power and IR drop
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# sustained rate: one transform sample a lane every 2.29 core cycles
[[goal]]
figure = "bench_transform_interval_cycles"
max = 2.29
