==============================================
Trial synthesis at N = 32 and the block length
==============================================

The first synthesis of both levels ran at the planned block length of 32
(``make ral_lane-synth``, ``make ral_top-synth``, ORFS with ``SYNTH_ARGS =
-noabc``, an empty adder map, LVT, RVT and SLVT, ``CORNER = WC``). Both came
out far above the plan.

=========================  =========  ==========  =======  ============
Level                      Cells      Area (um2)  Flops    Plan (cells)
=========================  =========  ==========  =======  ============
ral_lane                   51,733     6,896       8,982    27,000
ral_top, own logic         127,250    16,214      18,516   18,000
=========================  =========  ==========  =======  ============

The top's figure includes about 22,400 buffers and inverters, so its logic
cells are about 104,800, against the size limit of 54,000 that the top's
planned 36,000-cell ceiling gives. The earlier lane figures of the same day
(68,356 and 61,432 cells) came from RTL that was still being written.

Where the cells go, from Yosys run on each module alone and mapped to the
ASAP7 RVT slow library (so only roughly comparable to the flow's counts):

==================  =======  ==================================================
Unit                Cells    Notes
==================  =======  ==================================================
lane_fft            13,694   3,398 flops, most of them in the delay lines
lane_elastic        4,581    32 rows of 65 bits
lane_correlator     5,820    Z FIFO and two shared multipliers
lane_ramp + cordic  9,564    CORDIC two micro-rotations a cycle
top_fft             17,715   four twiddle multipliers
top_combiner        12,155   D and R buffers of flops, 2,304 flops each
top_track           42,715   sums, snapshot and six multipliers; 30,873 after
                             the rework of the same day
top_accum           16,335   12,204 after the rework
==================  =======  ==================================================

The lane at N = 16, with the same module-level method, came to 31,412 cells
against 38,237 at N = 32 (-18%), and the engines and the combiner's buffers
shrink in proportion to N at the top. N = 16 is therefore the length nearest
to the planned sizes, and it was chosen. It also leaves seven spare pipeline
cycles in each engine and about 20 cycles of margin in the top's schedule,
which the timing fixes need. The cost is a delay spread of 32.5 ns in place
of 65 ns. The bench passes all twelve runs at both lengths.

Even at N = 16 both levels stay well above their planned sizes, and the
top's own logic above its size limit. That is listed as open in the README.
