=====================================================
Top run 18: taller band and chains reordered by leaf
=====================================================

Top run 18 takes the frozen RTL (``8ac4d38``, as in run 16) through the
flow with two changes that answer run 16's failures
(`top_route16_n16.rst`_): the band is 10.8 um taller, and the top's scan
chains are reordered by clock leaf once the tree is built. The lane views
are those of routed lane run 12, as before. The netlist is run 17's
synthesis of the same RTL. Commands (12 threads)::

   make BUILD=build/top18 NUM_CORES=12 ral_top-place
   make BUILD=build/top18 NUM_CORES=12 ral_top-grt
   make BUILD=build/top18 NUM_CORES=12 ral_top-route
   (the flow's make with the same settings) do-finish do-gds

Causes and changes
==================

Band height. In run 16 global route kept 35 gcells overflowed by one track
in a 15 um column at the band's centre, and detailed routing converged at
about 3% an iteration. That column lies between the two accumulator SRAMs,
whose obstructions cover M1 to M4 over 46.8 um of the band's 72.9 um, so
only the 24 um of rows below them carry M2 and M4 from one half of the band
to the other. The band is now 310 rows (83.7 um), two M6 strap pitches more,
which leaves 34.9 um of rows below the SRAMs' halo, about 45% more M2 and
M4 tracks across the centre. The die grows from 740.448 x 212.22 um to
740.448 x 223.02 um.

Hold buffers. Run 16's hold repair inserted 12,933 buffers, 9,642 of them
on scan links (traced from each buffer to the scan input it drives). A probe
of run 16's tree at the fast corner, with clock wires at M5's resistance,
sorted the 15,653 flop-to-flop links by the leaves at both ends:

=============================================  =======  ============
Link                                           Links    Hold buffers
=============================================  =======  ============
Both flops on one leaf                         5,616    0
Two leaves of one branch                       8,285    6,633
Gated branch to a register branch              864      2,784
Register branch to the gated branch            864      1,020
Between register branches                      24       38
=============================================  =======  ============

A link inside one leaf needs nothing, and any other needs buffers even at
zero skew, since the derate acts on both leaves' own branches. The mean
arrival of the gated and the free registers differ by 23 ps at the fast
corner (327.6 and 351.0 ps) and 2 ps at the slow one, so the balance itself
was not the cause. ``flow/scripts/scan_reorder.tcl`` now runs after the
band's delays are placed and before the tree's repair: each chain keeps its
flops and its two ends and visits the clock leaves in turn, each leaf's
flops from nearest to nearest. Applied offline to run 16's tree it took the
leaf changes from 10,055 to 1,582, freed 8,815 buffers, and left 545 hold
endpoints (without the flow's 10 ps margin), worst -82.4 ps.

Results
=======

Placement (``3_place.odb``, ideal clocks, slow corner, placement
parasitics) came out worse than run 16's on the tracking loop:

==================================================  ==========  =========
Family                                              Worst (ps)  Endpoints
==================================================  ==========  =========
u_track.s0_front -> u_track.s0_back                 -241.6      58
u_track.issue_stage -> u_track.operand              -171.3      10
lane 7 sts_marker -> u_deskew.frm_hop_pos           -153.9      4
u_accum.rmw_read_im -> u_accum.partial_n            -153.4      96
u_accum.rmw_read_im -> u_accum.carry_n              -147.1      87
u_track.weight_step -> u_track.s1_back              -135.8      6
==================================================  ==========  =========

The loop's S0 path runs 25 cells deep and crosses from x = 458 to 366 um
and back to 513 um, where part of its logic sits in the gap between the
accumulator SRAMs (x = 358 to 382 um). The loop's S0 registers lie at
x = 361 to 539 um in run 18 and at 444 to 569 um in run 16, with the loop
as a whole over x = 151 to 559 um. The RTL and the placement settings are
those of run 16 (with run 17's scan ports above the chains), so the
taller band moved the loop.

Clock tree: the band was balanced to the lanes' registers at 563.1 ps with
294 delay buffers (6 shared by the gates), worst branch 27.6 ps off; four
hclk leaf buffers were moved to their registers and four hclk leaves split.
The reorder changed leaf on 1,590 of the chains' links instead of 10,110,
with 42.1 mm of chain wire instead of 25.4 mm (flop to flop, 15 chains).
Setup repair took the worst slack from -314.8 to -246.4 ps (1,052
endpoints). Hold repair inserted 5,893 buffers (run 16: 12,933) and met the
10 ps margin at both corners.

After the tree, propagated clocks with clock wires at M5's resistance and
placement parasitics (WNS -245.0 ps, TNS -51.6 ns):

==================================================  ==========  =========
Family                                              Worst (ps)  Endpoints
==================================================  ==========  =========
u_track.part_value -> u_track.s0_back               -245.0      86
u_track.s0_back -> u_track.s1_back                  -179.2      8
u_track.held_n -> u_track.operand                   -168.0      8
u_track.weight_step -> u_track.s1_back              -158.4      11
lane 7 sts_marker -> u_deskew.frm_hop_pos           -147.7      4
u_track.issue_stage -> u_track.operand              -143.0      4
resid_tready -> u_resid_out.resid_tdata             -136.4      27
u_accum.rmw_read_im -> u_accum.partial_n            -116.5      88
==================================================  ==========  =========

Global route ended with no overflow in 6.5 minutes (run 16: 35 gcells after
29 minutes), 1,068,698 um of wire over 75,467 nets:

=====  ========  ========  =======
Layer  Resource  Demand    Usage
=====  ========  ========  =======
M2     1786262   439435    24.6%
M3     2325334   297821    12.8%
M4     2409442   574113    23.8%
M5     1763381   59649     3.4%
M6     1721953   246286    14.3%
M7     1176600   1862      0.2%
=====  ========  ========  =======

Detailed routing (12 threads, 20 to 25 GB) converged in nine iterations,
1 h 37 min for the stage with pin access, where run 16 was stopped after
seven iterations with 6,758 violations left:

=========  ==========  ==========  ==========
Iteration  Violations  Run 16      Elapsed
=========  ==========  ==========  ==========
0          30,777      30,987      27 min
1          5,751       13,512      28 min
2          3,968       13,033      16 min
3          165         8,282       6 min
4          35          7,540       1.5 min
5          12          6,968       4.4 min
6          12          6,758       3.2 min
7          10          \-          3.4 min
8          0           \-          0.1 min
=========  ==========  ==========  ==========

Wire by layer: M2 234,774 um, M3 185,374 um, M4 342,418 um, M5 35,643 um,
M6 140,511 um, M7 1,125 um, with 847,311 vias. The flow's fill, final
report (extraction) and GDS took about 12 minutes. The GDS merges the
routed lane's layout from its views; the SRAMs stay empty cells.

The finish was run with the flow's own step targets
(``do-finish do-gds``), because by then the next RTL had been committed
and the flow's make would have started the synthesis again from it.

Sign-off
========

``signoff run`` of every check on the routed top, from a checkout of
``de8fa39`` (the RTL of ``8ac4d38``, since main had moved on to the next
RTL), with the routed lane's views of lane run 12 and its ECO::

   signoff run signoff/ral_top.toml -j 8 --record --out build/signoff/ral_top18

==============  ========================================================
Check           Result
==============  ========================================================
slack           open: setup -269.2 ps at SS in func (1,350 of 33,393
                endpoints), -18.5 ps at TT (one); resid_tvalid output
                -92.9 ps; hold -37.8 ps at SS (502 endpoints), -27.0 ps
                at TT, -23.6 ps at FF, the same in shift mode
electrical      fail: 270 pins over the 320 ps slew limit at SS (worst
                440.8 ps), 161 at TT, 228 at FF; one driver at 23.87 fF
                against 23.04 fF
clocks          fail: 9 clock pins over 60 ps at TT (worst 73.8 ps, a
                leaf of the loop's S0 gate); 8 of 666 port registers over
                the 44.4 ps port skew (the DFE's east column)
crossings       fail: the configuration's shift-mode entry for the reset
                pins matches nothing, because shift mode is not searched
                (entry removed since), and a stale pending row
structure       fail only on two stale pending rows (the scan outputs and
                unread inputs of run 15 are fixed)
levels          fail: that checkout had no sign-off run of the lane of
                its own under ``build/signoff``, so the lane's GDS counted
                as unjudged
record          fail only on a stale pending row; 16 figures written to
                ``runs/signoff.csv``
drc             pass: 345 of 1,725 windows sampled; 124,953 markers in 18
                rules that stock blocks break too are not judged
others          pass: lock, design, bench, size, placement, grid,
                coverage, equiv, parasitics, corners, macros, gatesim,
                power, mutants, lvs, ir, routing, rtl, exceptions,
                constrained, sdc
==============  ========================================================

The whole run took 93 minutes at 8 jobs (DRC 5,262 s of it). Its power,
67.81 mW, left out the lanes' own power, which the power check takes from
the lane's sign-off run, absent from that checkout. Run again with it
(``--only power,ir``, ``build/signoff/ral_top18_power``), power is
197.8 mW at TT on the workload, and IR drop with ideal supplies at the M7
pin shapes is 0.99% on VDD and 1.00% on VSS in both runs, worst at the
clock buffer ``clock_sram3`` beside the east accumulator SRAM.

Against run 15 (older RTL, 72.9 um band): the shift-mode reset misses, the
constant scan outputs and the unread inputs are gone; the worst clock slew
is now 73.8 ps on a core_clk leaf, where run 15's was 88.2 ps on hclk's
stock tree; setup is 86 ps better but still far off; hold after routing is worse
(-37.8 against -3.7 ps), because the top now skips the flow's repairs
after global route and no ECO has run on it.

The project's own measurements on the same databases (``make measure`` in
that checkout): core_clk insertion 619.5 ps and skew 100.1 ps at the slow
corner, both just over their 600 ps and 100 ps; the trunk reaches lanes 0
to 3 at 341.6 to 348.0 ps and lanes 4 to 7 at 299.9 to 317.8 ps, so its
west half is about 40 ps later than its east half once routed, and the
latest sink is the east accumulator SRAM's clock (408.0 ps and 88.1 ps of
skew at the fast corner). SLVT share 7.08% (5,186 of 73,289 cells). Flat
timing (both netlists with each instance's SPEF): func setup -269.2 ps at
slow, hold -39.1 ps at slow and fast; shift hold -45.9 ps at slow.

Routed families at the slow corner (extracted, propagated clocks, worst
path of each endpoint grouped by start and end registers):

==================================================  ==========  =========
Family                                              Worst (ps)  Endpoints
==================================================  ==========  =========
u_track.weight_step -> u_track.s1_back              -269.2      17
u_track.s0_back -> u_track.s1_back                  -266.6      23
u_track.g_queue.head -> u_track.ramp_data           -265.9      111
u_accum.rmw_read_im -> u_accum.partial_n            -265.1      151
u_accum.rmw_read_im -> u_accum.carry_n              -264.9      147
u_track.send_active -> u_track.ramp_data            -259.0      49
lane 7 sts_marker -> u_deskew.frm_hop_pos           -253.3      4
u_track.held_n -> u_track.operand                   -237.6      14
u_track.part_value -> u_track.s0_back               -225.7      76
resid_tready -> u_resid_out.resid_tdata             -198.5      28
==================================================  ==========  =========

The lane's views of this sign-off carried the kit's 320 ps transition
limit only as the library's default, which OpenSTA does not apply to a
macro's pins (a one-instance case with a 1 ns input slew showed no
violation), so the slew into lane pins was not judged. The views now put
the limit on each pin, and the same case fails.

Re-check, in the same checkout with the sign-off configuration and pending
rows of this record's commit and the new views::

   signoff run signoff/ral_top.toml --only crossings,structure,electrical,levels -j 8 --out build/signoff/ral_top18_fix

Crossings and structure pass. Electrical now finds 394 pins over the slew
limit at SS, 124 of them lane inputs (worst 861 ps into lane 7's
``frm_drop``, then 679 ps into lane 0's ``ramp_data[11]``), on lanes 0, 1,
6 and 7 for the most part, which the band drives from its centre, and 273
at FF (45 lane inputs). Its typical view had taken the 4000 ps default of
the kit's typical SIMPLE files, so TT judged no lane pin; the views now
take the tightest default of the corner. Levels failed because the lane's
passing sign-off run predates the RTL package's change for the fifteenth
top scan port (``8ac4d38``); the lane's RTL files are unchanged since.

The lane's whole sign-off was then run again in that checkout (``signoff
run signoff/ral_lane.toml -D results=build/lane_eco/ral_lane/results -j 8
--out build/signoff/ral_lane``, 15 minutes): SIGNOFF PASS, 27 checks. With
it and the corrected typical view, ``--only electrical,levels`` (``build/
signoff/ral_top18_fix2``) passes levels and finds 394, 217 and 273 pins over
the slew limit at SS, TT and FF, and the one load miss.

The scan shift (``make scan-shift-ral_top`` in that checkout, 41 minutes)
passed all 79 chains on the routed netlists with no mismatch: the top's 15,
reordered by clock leaf, and the lanes' 64 through their own netlists.

What was not run: an ECO for hold, slew and load on the routed top, and the
tree's west-east imbalance was found only after routing.

.. _top_route16_n16.rst: top_route16_n16.rst
