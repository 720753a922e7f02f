# Catalina-RAL lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size 27,000 cells; this is the ceiling
cells = 54000

[limits]
# 3% per rail in all: 1% inside the lane, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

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
name = "rclk"
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.008, 0.24]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
