===================================================
Lane clock tree and routing at N = 16, runs 9 to 11
===================================================

These runs took the lane past placement for the first time, with the
project's own clock-tree settings (``flow/common.mk``, ``cts_setup.tcl``,
``cts_repair.tcl``): LVT BUFx12, BUFx8 and BUFx4 with a BUFx16f root,
clusters of 16 sinks within 30 um, clock nets routed on M4 to M6 and
estimated at M5's resistance, and timing repaired only after the SDC is read
again with the tree built, so that port budgets count from the tree's mean
arrival. Timing below is at the slow corner (hold at the fast one) with the
flow's two corners loaded and global-route parasitics.

Run 9: scan-enable repair
=========================

Run 9 started from run 6's placement, without scan chains. After the tree,
repair reported 2,601 setup endpoints, all on scan-enable pins::

   0* | ... | -145.862 | ... | 2601 | u_blocklock.window_count\[2\]$_SDFFE_PP0P_/SE

The flow leaves ``scan_en`` free so that shift paths get hold repair, and the
SDC then timed ``scan_en`` as a core_clk input with 177.8 ps of input delay,
and into rclk flops under the 800 ps crossing bound. Repair fixed the
core_clk side, but at global route it stalled at -22.5 ps on 2,142 rclk
scan-enable endpoints of the elastic buffer for over a thousand iterations.
Neither bound is real: signoff holds ``scan_en`` constant in both modes, and
it only has to settle within a 100 MHz shift cycle. The flow's branch of the
SDC now bounds ``scan_en`` at 2 ns and gives it no hold check.

Run 9 was then started again from synthesis with that SDC. Setup met after
the tree (+6.0 ps) and at global route (+18.2 ps), with hold at +10.2 ps and
no overflow (18.6% of the routing resource, M4 to M6 almost empty). The tree
and repair took the lane from 6,113 to 6,436 um2, 61.1% of run 6's outline.
Its first detailed-route iteration took 45 minutes at four threads and left
17,343 violations, and the second was at 8,350 when the run was stopped for
the outline and the chains.

Run 10: chains in, utilization over
===================================

Run 10 is the first with the chains stitched after global placement (3 rclk
chains of 816 flops, 5 core_clk chains of 993 or 994, ``runs/lane_scan_n16.rst``)
and with the 121.77 um outline sized from run 9's 6,436 um2. Setup met after
the tree (+0.6 ps) and at global route (+1.4 ps), with no overflow (19.3% of
the routing resource). Hold repair after the tree inserted 3,961 buffers,
almost all on chain links, where two neighbouring flops sit on different
clock leaves. The lane grew to 6,705 um2, 60.4% of the core, against the
58% that the specification asks. Run 10 was stopped in its first
detailed-route iteration (5,340 violations at 90%, after 40 minutes at five
threads), since the outline had to change.

Run 11: outline for the routed lane
===================================

Run 11 uses the 126.9 um outline sized from run 10's 6,705 um2 (53.0% at
global placement). It has fewer hold buffers, since the flops are spread
wider:

=============================  ============  ============
Lane                           Run 10        Run 11
=============================  ============  ============
Die (um)                       92.0 x 121.8  92.0 x 126.9
Cells at GP (um2)              6,136         \-
Hold buffers after the tree    3,961         3,977
Setup after the tree (ps)      +0.6          +6.3
Setup at global route (ps)     +1.4          +13.7
Hold at global route (ps)      +10.0         +10.0
Routing use, overflow          19.3%, 0      18.6%, 0
Cells at global route (um2)    6,705         6,657
Utilization at global route    60.4%         57.5%
=============================  ============  ============

Clock figures of run 11 at global route, from ``scripts/measure/clocks.tcl``
with estimated parasitics: core_clk 332.7 ps of insertion and 47.3 ps of
skew at the slow corner (219.6 and 42.6 at the fast one), rclk 264.7 and
43.2 ps (156.4 and 29.3). The Gray pointer bits arrive within 8.2 ps of each
other (``scripts/measure/gray.tcl``), and 9.3% of the cells are SLVT.

Detailed routing of run 11 took 1 h 54 min at eight threads (13.4 h of CPU,
17 GB peak) and ended clean after seven iterations, with 153,328 um of wire
and 407,951 vias::

   iteration   0      1     2    3   4   5   6
   violations  12119  1160  859  26  3   3   0

The first iteration alone took about 40 minutes, most of it on M1 and M2
pin access, while M4 to M6 carry under 11% of their resource.

On the routed database with its extracted parasitics (``6_final.spef``) at
the slow corner, the project's own scripts read:

=============================  ======================================
Measure                        Routed run 11
=============================  ======================================
core_clk insertion, skew       260.4 ps, 30.2 ps (4,986 sinks)
rclk insertion, skew           256.4 ps, 53.1 ps (2,468 sinks)
Gray write pointer             delay 103.2 ps, skew 22.2 ps
Gray read pointer              delay 100.4 ps, skew 9.7 ps
Utilization                    57.52% (6,656.5 um2 in 11,573 um2)
=============================  ======================================

``signoff run signoff/ral_lane.toml --only slack,clocks,routing -D
results=build/lane_r11/ral_lane/results`` on the routed lane passed clocks
and routing, and every functional item of slack (worst setup +26.0 ps). The
shift mode fails hold and removal at every corner::

   fail removal/shift/SS: -0.21944 ns, rrst_n to u_lane_reset.stage2$_DFF_PN0_/RESETN; 2 of 2 endpoints miss
   fail hold/shift/SS: -0.20368 ns, rx_data[56] to u_blocklock.word[56]$_DFF_P_/D; 171 of 14910 endpoints miss

The flow repairs hold with the functional SDC only, where the SerDes inputs
have 400 ps of minimum input delay against 0 in shift, and the reset pin
reaches the synchronizer's second stage only through the test-mode bypass.
Both need a shift-mode hold pass in the flow. The other checks of the
command have not been run on the routed lane.

Run 12: shift-mode hold and removal in the flow
===============================================

Run 12 repeated run 11 from synthesis at commit ``2bc345a``, whose flow
branch of the SDC gives ``rx_data`` and ``rx_valid`` a minimum input delay of
zero against the rclk pin, and ``rrst_n`` an input delay of zero against rclk
with its hold and removal checks kept. That is the lowest of the two modes'
minimums, so the flow's one hold repair now covers shift mode too. Read with
this SDC on run 11's routed database, the flow saw exactly the sign-off
misses (removal -219.4 ps at ``u_lane_reset.stage1`` and ``stage2``, hold
-203.7 ps at ``u_blocklock.word``).

Hold repair after the tree inserted 4,893 buffers, against 3,977 in run 11,
and took 131 s. Global route had no overflow, setup +14.7 ps and hold
+10.0 ps after repair. Detailed routing took 2 h 38 min at eight threads on a
shared machine (15.5 GB peak) and was clean after seven iterations::

   iteration   0      1     2    3   4   5   6
   violations  12551  1082  768  23  4   4   0

The whole run took 3 h 13 min. On the routed database and its extracted
parasitics, the project's own scripts (``build/measure_r12``) read:

=============================  ===================  ===================
Measure                        Run 11               Run 12
=============================  ===================  ===================
core_clk insertion, skew       260.4 ps, 30.2 ps    260.4 ps, 30.8 ps
rclk insertion, skew           256.4 ps, 53.1 ps    243.6 ps, 36.9 ps
Gray write pointer             103.2 ps, 22.2 ps    103.1 ps, 21.8 ps
Gray read pointer              100.4 ps, 9.7 ps     100.5 ps, 10.2 ps
Utilization                    57.52%               58.06% (6,718.6 um2)
SLVT share                     9.3%                 9.1% (4,201 of 46,155)
=============================  ===================  ===================

The extra hold buffers took the lane from 57.5% to 58.1%, within the
utilization check's 57.5% to 58.5%. The shift SDC now takes the SerDes side
against the mean rclk arrival, as sign-off judges the budgets
(`lane_signoff_n16.rst`_), which is easier than what the flow repaired for.
Run 12's flow SDC differs from the committed one only there: its rclk scan
ports were still timed against the rclk pin.

.. _lane_signoff_n16.rst: lane_signoff_n16.rst
