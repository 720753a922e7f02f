=====================================================
Top run 23: the deskew window's member cap laid out
=====================================================

Why
===

The deskew window's cap while J runs (``d370307``) changed the top's RTL
after run 22 was routed, so the top was laid out again from synthesis.
Run 22 had also shown two faults of the tree stage: the west repeater's
net carried the long wires to the large gates' roots, and the rounding
pass of the band delays left the loop's 32-register gates 15 to 20 ps
early. The lane did not change and keeps run 13 with its slew ECO and its
views. Synthesis and placement at ``d370307``, the tree and everything
after it at ``ddaa542`` with the two tree changes below::

   make ral_top-place NUM_CORES=8
   make ral_top-cts NUM_CORES=8
   make ral_top-finish NUM_CORES=12
   make ral_top-final NUM_CORES=12

The tree
========

A first tree put the large gates' roots on a feed buffer behind each
repeater. That kept their wires off the trunk but added a level, and the
stage left the loop's s0 gate 40.7 ps behind the lanes::

   [INFO FLW-0047] Band balanced to 498.4 ps with 151 delay buffers (20 shared by the gates), worst branch 40.7 ps off.

The stage was stopped, the feed buffers were moved to the root's net
beside the repeaters, and the last delay pass now adds one buffer at a
time to every branch that is still more than half a step early, up to
three times. On the same placement::

   [INFO FLW-0153] Lane insertion 172.2 ps from its views, target 502.5 ps.
   [INFO FLW-0047] Band balanced to 502.5 ps with 211 delay buffers (28 shared by the gates), worst branch 12.0 ps off.

Setup after the tree and its repair was -9.9 ps (the FFT twiddle's
``multiple_im[63]``), with 5,493 hold buffers.

Route
=====

Global route had no overflow (1,107,004 um). Detailed routing took 63
minutes at twelve threads and reached 0 violations in 17 iterations
(30,153 / 5,038 / 3,535 / 256 / 80 / 60 / ... / 1 / 0). The threshold-
voltage step of ``ral_top-final`` read the routed database at -124.5 ps
of setup (414 endpoints) and -35.7 ps of hold at the fast corner.

Clocks on the routed database
=============================

``make measure-clocks`` on the routed database, before the final steps
(``build/measure_run23``), flat at the slow corner with the 5% late
derate:

============================  ==================  ==========
Figure                        Measured            Limit
============================  ==================  ==========
core_clk insertion            595.9 ps            600 ps
core_clk skew                 142.3 ps            100 ps
Lanes' registers              464.6 to 555.7 ps
Top's registers               453.6 to 595.9 ps
============================  ==================  ==========

The stage had every branch within 12 ps of its target on placement
estimates, and the extraction does not follow them. Read on the routed
database, the root's net reaches the west repeater at 134.7 ps and the
east one at 112.3 ps, and the pair buffers' inputs spread from 234.9 ps
(pair 3) to 272.1 ps (pair 1), with up to 110 ps of slew at the end of
those wires. The lanes' pins therefore spread from 304.5 ps (lane 7) to
363.0 ps (lane 2), against 322.4 to 333.4 ps estimated. Inside the band,
the trees below the combiner's r_buffer gates spread their registers from
522 to 605 ps and the s0 gate's from 527 to 584 ps once routed. The
trunk's long single-driver wires are what the estimate misses, so
shorter trunk segments, or a wide rule on the upper layers, are the next
change to the tree; this layout keeps the miss.

Final steps and sign-off
========================

``make ral_top-final NUM_CORES=12`` at ``9caddba``: the first threshold-
voltage step (2,441 swaps) brought setup to -5.7 ps and left hold at
-35.7 ps at the fast corner (276 endpoints); the ECO inserted 276 cells
and resized 335 (hold, slew and load), and its route passed at the first
try; the second threshold-voltage step read the routed ECO at -13.2 ps of
setup and -5.8 ps of hold at the fast corner (15 endpoints, where the ECO
had read -1.0 ps on its estimates) and ended at +5.1 ps and -2.4 ps::

   signoff run signoff/ral_top.toml -D results=build/top_final/vt2/ral_top/results -j 10 --record --out build/signoff/ral_top

   SIGNOFF FAIL ral_top (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, levels

=============  =============================================================
Check          Finding
=============  =============================================================
rtl            1654 of 14145 registers' next states differ from the RTL
               (lane_ramp_data_n[1][0] and on); the same on the first
               threshold-voltage step's database, so the netlist and not
               the ECOs
slack          hold -2.4 ps at FF (u_track.s0_back to held_s0_n), 11
               endpoints
clocks         core_clk port skew 48.0 ps against 44.4 at SS (the residual
               output registers 48 ps before the port registers' mean);
               clock slew 75.4 ps against 60 at TT on 14 register pins of
               the combiner's r_buffer[1]
electrical     hold32506/Y 517.7 ps of slew at SS, against 320 (a hold
               buffer that the ECO's slew step could not size up)
levels         the lane's sign-off report was older than the top's
               deskew unit, which the lane's bench reads
=============  =============================================================

The rtl finding comes from synthesis: the RTL's unpacked arrays reached
Yosys as memories, which it widened (the lanes' ramp words, 8 x 32, into
2 x 128) and mapped to flops named after their place in the widened
memory, so that the netlist's ``lane_ramp_data_n[1][0]`` held lane 3's bit
0 and the check paired it with the RTL's lane 1 bit 0. Every difference
followed from such pairs. The lane's sign-off was run again on its
unchanged database and passed (SIGNOFF PASS, 26 checks).

``make measure`` on the final database, flat at the slow corner with the
5% late derate: core_clk insertion 587.6 ps (600 ps, met) and skew 134.1 ps
(100 ps, missed); the lanes' registers at 464.5 to 556.3 ps. At the fast
corner 407.4 ps and 122.0 ps. SLVT share 8.13%. The measure target stopped
at the clock miss, so flat timing, IR and the four-state check did not
run on this database. Scan shift: 79 of 79 chains, no mismatch.

Run 23 is not the final database: the top is synthesized again (run 24).
