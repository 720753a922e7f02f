# Canonicalization hook of the top's synthesis (SYNTH_CANONICALIZE_TCL)
# Unpacked arrays that the front end reads as memories become flops here,
# before the coarse synthesis, each named after its word and bit as in
# the RTL (age_before[4][8] is bit 8 of word 4). Left as memories, Yosys
# widened some (the lanes' ramp words, 8 x 32, into 2 x 128) and named
# each flop after its place in the widened memory, so that
# lane_ramp_data_n[1][0] held lane 3's bit 0.
memory_collect
memory_map
opt_clean
