include = "signoff/ral_lane.limits.toml"
design = "designs/ral_lane.json"

# Results of the lane's flow; a second run's folder can be named with
# -D results=FOLDER
[vars]
results = "build/ral_lane/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ral_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ral_lane.shift.sdc"]

# Port budgets of the lane, registered at both ends. The release group and
# sts_marker make one hop to the central register in the top band.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.4, 4.2]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "frm_release"
modes = ["func"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "frm_join"
modes = ["func"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "frm_drop"
modes = ["func"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "frm_hop_pos"
modes = ["func"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sts_marker"
modes = ["func"]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings between rclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray*", "u_elastic.read_gray*", "u_elastic.write_binary[5]", "u_elastic.read_binary[5]"]
reason = "Gray pointers of the elastic buffer, one bit a step; a pointer's top Gray bit equals its binary bit, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_request", "u_elastic.read_ack", "u_elastic.read_flush_request"]
reason = "four-phase flush handshake between the two sides of the elastic buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_state[0]", "u_elastic.read_in_reset", "u_elastic.write_overflow", "u_blocklock.locked"]
reason = "level status: each side's reset, the overflow flag and block lock; synthesis merges the write side's write_in_reset into the equal state bit write_state[0]"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.g_row*"]
reason = "elastic-buffer words, read only behind the synchronized write pointer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rrst_n"]
modes = ["func"]
reason = "lane reset pin, released through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rrst_n"]
modes = ["shift"]
reason = "in test mode the reset pin drives the rclk resets directly, under scan control"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

# Coverage exclusions
[[coverage.exclude]]
module = "fft_twiddle"
reason = "the top engine's full-rate twiddle; the lane's half-rate engine uses fft_twiddle_half, so ral_lane holds no instance of it"

[[coverage.exclude]]
module = "fft_twiddle_rom"
text = ["inverse ? SINE_INVERSE"]
reason = "the ROM serves only the lanes' half-rate twiddles, and lane_fft ties in_inverse to 0"
