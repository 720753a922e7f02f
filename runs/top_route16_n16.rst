=====================================================
Top run 16: reworked RTL with scan chains, to routing
=====================================================

Run 16 takes the RTL of the accumulator and loop rework (accumulator run
5), with fifteen scan chains at the top, through run 15's floorplan, the
designed clock tree and routing. The lanes are read through the views of
routed lane run 12 (``build/ral_lane/abstract``, as in run 15). The flow
files are those of this record's commit from global route on, and of
``2913a30`` up to the clock tree (the later flow changes act only at global
route or, for the scan ports, in placement, which run 16 did not repeat);
the stages ran as::

   make ral_top-place BUILD=build/top16 NUM_CORES=12
   make ral_top-cts BUILD=build/top16 NUM_CORES=12
   make ral_top-route BUILD=build/top16 NUM_CORES=12   (stopped in detailed routing)

Timing figures of the flow stages are the flow's own, both
corners loaded, with the parasitics of each stage; they rest on the lane's
views and on the SRAMs' typical-only models.

Changes from run 15
===================

* RTL: the accumulator, loop and stream rework (accumulator run 5), and
  79 scan ports (``TOP_SCAN_CHAINS`` 15). The reworked top has 15,611
  core_clk scan flops, which make chains of 1,201 on 13 ports; the stitch
  refused them (``FLW-0025``), so the top now has 14 core_clk chains.
* Scan stitch: the walk from a pin to its port keeps its result for each
  net. Before repair the scan_en net loads every scan flop, and walking it
  again for each of 15,756 flops had not ended after six minutes in the
  first placement of this run, which was stopped.
* Repair margins: slew at 30% below the limit and load at 10% (run 15:
  196 slew misses at SS in sign-off).
* Clock tree: the trunk's pair buffers are BUFx16f; hclk's leaf buffers
  are moved to their registers and wide hclk leaves split
  (``flow/ral_top/clock_leaves.tcl``).
* No repair after global route (below).

Placement
=========

The stitch made fifteen chains after global placement: chain 0 with 85
hclk flops (215 um of flop-to-flop wire), chains 1 to 14 with 1,115 or
1,116 core_clk flops (1,432 to 2,092 um). Placement's repair inserted
3,955 buffers in 1,185 nets at the new margins.

Families at the slow corner, ideal clocks, placement parasitics (the
families script of run 14, on ``3_place.odb``):

==================================================  ==========
Family                                              Worst (ps)
==================================================  ==========
lane 7 sts_marker -> u_deskew.frm_hop_pos           -224.2
u_track.s0_front -> u_track.s0_back                 -131.9
u_accum.partial_n -> u_accum.c_value_n              -126.9
FFT line register -> scan_out (func mode)           -93.7
u_ahb.access_address -> u_regs.access_rdata_n       -91.1
u_track.part_value -> u_track.s0_back               -83.0
resid_tready -> u_resid_out.resid_tdata             -65.8
==================================================  ==========

With ideal clocks a path from a lane register is charged the lane's own
clock insertion at launch but none at the band's capture, so the release
hop reads about 150 ps worse than it is; the figures after the tree
below have both.

Scan ports
----------

The pin placer sees the top's own scan ports before the stitch connects
them, and put every ``scan_in`` of chains 0 to 14 in the north-east corner
(x = 735 to 740 um) and every ``scan_out`` in the north-west one (x = 2 to
4 um), up to 700 um from the chains' ends. In functional mode the scan
ports have a fifth of the period, so the chains' end registers miss their
output budget (-93.7 ps above, -120.5 ps after the tree). The stitch can
now move a level's scan ports to the north edge above the chains' ends
(``RAL_SCAN_PINS_NORTH``); run 16 does not use it.

Clock tree
==========

The trunk and band roots are built as in run 15. The band's branches were
balanced to the lanes' registers at 556.4 ps (slow corner) with 273 delay
buffers, worst branch 23.2 ps off. Three hclk leaf buffers were moved 16
to 48 um to their registers and three hclk leaves were split; on this tree
that took the worst hclk sink slew from 64.7 to 57.1 ps (SS, estimated,
offline check of the script on the first tree of this run).

Setup after the tree (two passes on the worst path): -218.3 ps before,
-150.8 ps after, 865 endpoints. Hold repair inserted 12,933 buffers
(run 15: 2,764) and left -50.3 ps on ``y_re_n[62]`` SI (TNS -7.0 ns).
The hold endpoints are mostly scan links between registers of different
branches: the band's branches are balanced at the slow corner with
chains of delay buffers against a trunk whose delay is mostly wire, so at
the fast corner the gated branches arrive earlier than the register
branches, and the stitch, which runs before the tree, links registers of
both kinds.

Families after the tree, slow corner, propagated clocks with clock wires
at M5's resistance, placement parasitics (``4_cts.odb``; WNS -150.0 ps,
TNS -34.6 ns):

==================================================  ==========  =========
Family                                              Worst (ps)  Endpoints
==================================================  ==========  =========
u_track.part_value -> u_track.s0_back               -150.0      59
FFT line register -> scan_out (func mode)           -120.5      1
top FFT twiddle z_im -> multiple_im                 -117.2      20
u_accum.partial_n -> u_accum.c_value_n              -116.2      57
u_track.g_queue.head -> u_track.ramp_data           -106.6      28
u_track.issue_stage -> u_track.operand              -104.0      7
u_accum.window_pending -> u_accum.partial_n         -103.7      7
u_ahb.access_address -> u_regs.access_rdata_n       -92.2       11
u_accum.carry_n -> u_accum.c_value_n                -90.4       31
lane 7 sts_marker -> u_deskew.frm_hop_pos           -73.6       3
==================================================  ==========  =========

Global route
============

Global route kept 35 gcells overflowed by one track (M4 18, M6 10, M2 3,
M5 2, M7 2), all at the band's centre (x = 380 to 400 um, y = 140 to
200 um), where the loop, the accumulator's read data and the clock trunk's
root meet; 249 such gcells after 5 extra iterations, 20 to 61 from 15 to
30. It took 29 minutes. The repair_design that follows global route then
worked through 36,000 of 86,000 nets in 21 minutes (run 15: 4 minutes in
all) and was stopped; global route was run again without the repairs
(``SKIP_INCREMENTAL_REPAIR``).

That second global route ended the same way (35 gcells) but the stage
stopped at the flow's last incremental pass, which does not allow
congestion where the first pass does::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The top's global-route hook now gives the incremental passes
``-allow_congestion`` as well. The third global route passed that point and
stopped after the antenna pass, on the estimate from the global routes::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The antenna pass found 0 violations (the kit has no antenna rules) and is
now skipped at the top (``SKIP_ANTENNA_REPAIR``), and that estimate, which
serves only the stage's own reports, falls back to placement parasitics
with a warning. Each of the three global routes took about 30 minutes, so
the three failures cost about 1 h 40 min of the session.

Detailed routing
================

Detailed routing started from the third global route at 12 threads
(21 to 25 GB). It converged far more slowly than run 15's (47,188, 21,772,
19,012, 175, 15, 0 violations after iterations 0 to 5):

=========  ==========  ============
Iteration  Violations  Elapsed
=========  ==========  ============
0          30,987      about 35 min
1          13,512      about 32 min
2          13,033      about 16 min
3          8,282       about 15 min
4          7,540       15 min
5          6,968       about 15 min
6          6,758       about 15 min
=========  ==========  ============

After iteration 4 the misses were shorts and end-of-line keep-outs on M2
(1,173 and 945) and M4 (724 and 1,116), spacing on M2 to M4, and cut
spacing on V3 and V4. The wiring sat on M4 (364,539 um), M2 (230,453 um),
M3 (190,555 um) and M6 (154,271 um), with little on M5 (48,442 um) and M7
(3,478 um). With about 3% fewer violations an iteration from iteration 4
on, the run was stopped in iteration 7, so run 16 has no routed database,
GDS or sign-off run.

The band's east-west capacity is what binds. Global route's overflow was
all in a 15 um wide column at the centre (x = 380 to 395 um), where the
accumulator's read data, the loop's queue and copy clocks, the lanes' hop
positions and the release bus cross, and the horizontal layers carry
nearly all the wire. Run 15, with the RTL before the rework and no scan
chains or hold buffers on chains, routed clean on the same band. The next
run needs more east-west room at the centre (a taller band, or the
accumulator's read path kept off the centre), and fewer hold buffers, which
come from the skew between band branches at the fast corner.
