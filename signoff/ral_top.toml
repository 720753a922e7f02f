include = "signoff/ral_top.limits.toml"
design = "designs/ral_top.json"

# Results of the top's flow; a second run's folder can be named with
# -D results=FOLDER
[vars]
results = "build/ral_top/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ral_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ral_top.shift.sdc"]

# The kit's SRAMs with the project's own models, which replace a word on a
# write where fakeram's own model ORs it
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The lane, hardened once and placed eight times
[[macro]]
name = "ral_lane"
lef = "build/ral_lane/views/ral_lane.lef"
gds = "build/ral_lane/views/ral_lane.gds"
lib = { slow = "build/ral_lane/views/ral_lane_slow.lib", typical = "build/ral_lane/views/ral_lane_typical.lib", fast = "build/ral_lane/views/ral_lane_fast.lib" }

# Crossings between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request*", "u_ahb.acknowledge*"]
reason = "four-phase AHB request and acknowledge, idle at both low"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_write*", "u_ahb.bus_address*", "u_ahb.bus_wdata*", "u_ahb.core_rdata*"]
reason = "AHB address, write data and read data, held stable while the handshake qualifies them"

# Resets
[[crossing]]
scheme = "other"
from = ["rrst*_n"]
reason = "each rrstN_n pin goes straight to lane N's rrst_n pin; the top has no rclk register, and the lane releases it through its own reset synchronizer, which the lane's sign-off judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hrst_n"]
modes = ["func"]
reason = "reset pins, each released through a reset synchronizer in its own domain"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]",
  "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
  "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the register map decodes ahb_haddr[12:0] inside the window that ahb_hsel selects; every transfer is taken as single, so htrans[0] (sequential or not) and hburst change nothing; hprot is ignored (interface, Top ports)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

# The loop's first carry group adds no carry of its own (carry_in in the
# loop unit), so its carry into group 1 is at most 1 and bit 1 is always 0.
[[retimed]]
registers = [
  "u_track.issue_carry[1]",
  "u_track.held_i_carry_n[0][1]",
  "u_track.held_i_carry_n[1][1]",
  "u_track.held_i_carry_n[2][1]",
  "u_track.held_i_carry_n[3][1]",
  "u_track.held_i_carry_n[4][1]",
  "u_track.held_i_carry_n[5][1]",
  "u_track.held_i_carry_n[6][1]",
  "u_track.held_i_carry_n[7][1]",
  "u_track.held_q_carry_n[0][1]",
  "u_track.held_q_carry_n[1][1]",
  "u_track.held_q_carry_n[2][1]",
  "u_track.held_q_carry_n[3][1]",
  "u_track.held_q_carry_n[4][1]",
  "u_track.held_q_carry_n[5][1]",
  "u_track.held_q_carry_n[6][1]",
  "u_track.held_q_carry_n[7][1]",
]
reason = "Synthesis removes these flops, which hold 0 (issue_carry[1]) or 1 (the held copies) from their first load on: the first group of carry_in adds no carry of its own, so its carry into group 1 is at most 1 and bit 1 is 0. Before that first load the RTL copies hold any value, so what they feed rests on the random runs."

# Coverage exclusions
[[coverage.exclude]]
module = "fft_twiddle_rom"
text = ["inverse ? SINE_INVERSE"]
reason = "the ROM serves only the lanes' half-rate twiddles, and lane_fft ties in_inverse to 0"
