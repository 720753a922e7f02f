====
Runs
====

Every flow run that decided something, in order. WNS, TNS and hold are at
the slow corner (hold at the fast one) with ideal clocks and placement
parasitics unless the stage says otherwise. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, N
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis
     - lane, 32
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,896
     - `trial_synthesis_n32.rst`_
   * - trial synthesis
     - top, 32
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16,214
     - `trial_synthesis_n32.rst`_
   * - lane outline 3
     - lane, 32
     - detailed placement
     - -223.9
     - -122.6
     - +8.4
     - 0.40 in 10 tiles
     - \-
     - 8,158
     - `lane_place_n32.rst`_
   * - top floorplan
     - top, 32
     - floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - below
   * - lane run 1
     - lane, 16
     - detailed placement
     - -169.8
     - -81.3
     - \-
     - \-
     - \-
     - 7,463
     - `lane_timing_n16.rst`_
   * - lane run 4
     - lane, 16
     - detailed placement
     - +73.6
     - 0
     - \-
     - \-
     - \-
     - 6,615
     - `lane_timing_n16.rst`_
   * - lane run 5
     - lane, 16
     - detailed placement
     - 0 (+87.6)
     - 0
     - +8.6
     - \-
     - \-
     - 53.4% util.
     - `lane_timing_n16.rst`_
   * - lane run 6
     - lane, 16
     - global placement
     - 0 (+70.5)
     - 0
     - +8.6
     - target met
     - \-
     - 6,134
     - `lane_timing_n16.rst`_
   * - lane run 7, scan
     - lane, 16
     - detailed placement
     - +43.6 at GP
     - 0
     - -0.7 at GP
     - \-
     - \-
     - 6,139 at GP
     - `lane_scan_n16.rst`_
   * - lane run 8, scan
     - lane, 16
     - detailed placement
     - +64.6 at GP
     - 0
     - -0.6 at GP
     - \-
     - \-
     - 6,138 at GP
     - `lane_scan_n16.rst`_
   * - lane run 9
     - lane, 16
     - detailed route, stopped
     - +18.2 at GRT
     - 0
     - +10.2
     - 0
     - 8,350 (iter. 2)
     - 6,436 (61.1%)
     - `lane_route_n16.rst`_
   * - lane run 10
     - lane, 16
     - detailed route, stopped
     - +1.4 at GRT
     - 0
     - +10.0
     - 0
     - \-
     - 6,705 (60.4%)
     - `lane_route_n16.rst`_
   * - lane run 11
     - lane, 16
     - detailed route
     - +13.7 at GRT
     - 0
     - +10.0
     - 0
     - 0
     - 6,657 (57.5%)
     - `lane_route_n16.rst`_
   * - lane run 12
     - lane, 16
     - detailed route
     - +14.7 at GRT
     - 0
     - +10.0
     - 0
     - 0
     - 6,719 (58.1%)
     - `lane_route_n16.rst`_
   * - lane run 12, slew ECO
     - lane, 16
     - slew ECO, routed
     - +32.1 extracted
     - 0
     - +4.2 extracted
     - \-
     - 0
     - 6,719 (58.1%)
     - `lane_signoff_n16.rst`_
   * - top run 3
     - top, 16
     - global placement, RSZ-2008
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top_n16.rst`_
   * - top run 4
     - top, 16
     - detailed placement
     - -4,779
     - -42,175
     - \-
     - 399 at GP
     - \-
     - \-
     - `top_n16.rst`_
   * - top size
     - top, 16
     - synthesis, 67,370 cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 14,005
     - `top_size_n16.rst`_
   * - top run 5
     - top, 16
     - detailed placement
     - -1,333.3
     - -3,506
     - \-
     - 1,984 at GP
     - \-
     - 16,251 at GP
     - `top_place_n16.rst`_
   * - top run 6
     - top, 16
     - detailed placement
     - -1,297.7
     - -3,044
     - \-
     - 2,115 at GP
     - \-
     - 16,629 at GP
     - `top_place_n16.rst`_
   * - top run 7
     - top, 16
     - detailed placement
     - -696.3
     - -2,974
     - -13.1
     - 876 at GP, 71,991 at GR
     - \-
     - 17,253 at GP
     - `top_place_n16.rst`_
   * - top run 8
     - top, 16
     - detailed placement
     - -812.0
     - -3,432
     - \-
     - 1,003 at GP, 84,069 at GR
     - \-
     - 16,284 at GP
     - `top_place_n16.rst`_
   * - top run 9
     - top, 16
     - detailed placement
     - -707.5
     - -1,587
     - +33.3 (slow)
     - congestion 1.10 at GP
     - \-
     - 11,441
     - `top_place_n16.rst`_
   * - datapath run 10
     - top, 16
     - detailed placement
     - -488.6
     - -383.5
     - +28.8 (slow)
     - congestion 1.10 at GP
     - \-
     - 11,516
     - `top_rtl_timing_n16.rst`_
   * - datapath run 11
     - top, 16
     - detailed placement
     - -603.9
     - -466.9
     - +40.9 (slow)
     - congestion 1.11 at GP
     - \-
     - 11,626
     - `top_rtl_timing_n16.rst`_
   * - datapath run 12
     - top, 16
     - detailed placement
     - -721.0
     - -602.8
     - +32.4 (slow)
     - congestion 1.09 at GP
     - \-
     - 11,596
     - `top_rtl_timing_n16.rst`_
   * - datapath run 13
     - top, 16
     - detailed placement
     - -579.6
     - -400.1
     - +29.7 (slow)
     - congestion 1.12 at GP
     - \-
     - 11,615
     - `top_rtl_timing_n16.rst`_
   * - loop run 10
     - top, 16
     - detailed placement
     - -655.8
     - -431
     - +40.5 (slow)
     - \-
     - \-
     - 10,793
     - `top_loop_n16.rst`_
   * - loop run 11
     - top, 16
     - detailed placement
     - -543.9
     - -329
     - +40.9 (slow)
     - \-
     - \-
     - 10,874
     - `top_loop_n16.rst`_
   * - loop run 12
     - top, 16
     - detailed placement
     - -587.1
     - -407
     - +40.9 (slow)
     - \-
     - \-
     - 10,814
     - `top_loop_n16.rst`_
   * - top route run 10
     - top, 16
     - global route (overflow), not saved
     - -684.3 after the tree
     - -1,578
     - +10.0
     - 8,640 at GR
     - \-
     - \-
     - `top_route_n16.rst`_
   * - top run 14
     - top, 16
     - detailed placement
     - -294.7
     - -120.4
     - +40.1 (slow)
     - congestion 1.08 at GP
     - \-
     - \-
     - `top_merged_n16.rst`_
   * - accum run 1
     - top, 16
     - detailed placement
     - -166.9
     - -55.8
     - +40.1 (slow)
     - \-
     - \-
     - 13,190 (synthesis)
     - `top_rtl_timing2_n16.rst`_
   * - accum run 2
     - top, 16
     - detailed placement
     - -153.5
     - -57.3
     - +29.5 (slow)
     - \-
     - \-
     - 13,208 (synthesis)
     - `top_rtl_timing2_n16.rst`_
   * - accum run 3
     - top, 16
     - detailed placement
     - -154.0
     - -45.3
     - +30.2 (slow)
     - \-
     - \-
     - 13,125 (synthesis)
     - `top_rtl_timing2_n16.rst`_
   * - accum run 4
     - top, 16
     - detailed placement
     - -168.6
     - -38.8
     - +40.2 (slow)
     - \-
     - \-
     - 13,172 (synthesis)
     - `top_rtl_timing2_n16.rst`_
   * - accum run 5
     - top, 16
     - detailed placement
     - -170.7
     - -48.7
     - +29.8 (slow)
     - \-
     - \-
     - 13,171 (synthesis)
     - `top_rtl_timing2_n16.rst`_
   * - top run 15
     - top, 16
     - routed, GDS
     - -355.1 extracted
     - -243.7 extracted
     - -3.7 extracted (fast)
     - 0
     - 0 (router), sign-off drc pass
     - 12,278
     - `top_route15_n16.rst`_
   * - top run 16
     - top, 16
     - detailed routing, stopped in iteration 7
     - -150.8 after the tree (propagated)
     - -34.6 after the tree
     - -50.3 after the tree (flow, both corners)
     - 35
     - 6,758 after iteration 6
     - 13,171 (synthesis)
     - `top_route16_n16.rst`_
   * - top run 17
     - top, 16
     - detailed placement
     - -224.7
     - \-
     - \-
     - \-
     - \-
     - 13,171 (synthesis)
     - `top_place17_n16.rst`_
   * - top run 18
     - top, 16
     - routed, GDS, sign-off
     - -269.2 extracted
     - -119.2 extracted
     - -37.8 extracted (slow), -23.6 (fast)
     - 0
     - 0 (router), sign-off drc in its record
     - 13,171 (synthesis)
     - `top_route18_n16.rst`_
   * - top ECO on run 18
     - top, 16
     - ECO placed (twice), detailed route stopped (DRT-1231)
     - -269.2 (SPEF and estimates)
     - \-
     - 0 misses at both corners (estimates)
     - \-
     - 5,656 at 80% of iteration 0
     - 13,171 (synthesis)
     - `top_eco18_n16.rst`_
   * - timing round 3, run 1
     - top, 16
     - detailed placement
     - -259.6
     - -15.3
     - \-
     - \-
     - \-
     - 13,191 (synthesis)
     - `top_rtl_timing3_n16.rst`_
   * - top run 19
     - top, 16
     - clock tree
     - -185.4 after the tree (propagated)
     - -19.6 after the tree
     - +10.0 after the tree (flow, both corners)
     - \-
     - \-
     - 13,191 (synthesis)
     - `top_rtl_timing3_n16.rst`_
   * - top runs 20a to 20c
     - top, 16
     - clock tree (trials on run 19's placement)
     - -91.4, -62.3 and -86.0 after the tree (propagated)
     - -18.4, -0.63 and -16.2 after the tree
     - +10.0 after the tree (flow)
     - \-
     - \-
     - 13,191 (synthesis)
     - `top_route20_n16.rst`_
   * - top run 20
     - top, 16
     - global route (detailed route stopped in its first iteration)
     - -48.1 after the tree (propagated)
     - -0.39 after the tree
     - +10.0 after the tree (flow)
     - 20 gcells
     - \-
     - 13,191 (synthesis)
     - `top_route20_n16.rst`_
   * - timing round 4, run 1
     - top, 16
     - clock tree
     - -35.9 after the tree (propagated)
     - -0.87 after the tree
     - +10.0 after the tree (flow)
     - \-
     - \-
     - 13,370 (synthesis)
     - `top_rtl_timing4_n16.rst`_
   * - timing round 4, run 2
     - top, 16
     - clock tree
     - -0.6 after the tree (propagated)
     - -0.001 after the tree
     - +10.0 after the tree (flow)
     - \-
     - \-
     - 13,363 (synthesis)
     - `top_rtl_timing4_n16.rst`_
   * - top run 21
     - top, 16
     - routed, GDS, part of sign-off
     - -153.9 extracted (-0.6 after the tree)
     - -14.17 extracted
     - -24.1 extracted (slow), -57.0 (fast)
     - 0
     - 0 (router)
     - 13,363 (synthesis)
     - `top_route21_n16.rst`_
   * - top ECO on run 21
     - top, 16
     - ECO routed, GDS, part of sign-off
     - -183.6 extracted (-94.6 on its estimates)
     - -18.25 extracted
     - -20.5 extracted (slow), -58.7 (fast)
     - \-
     - 0 (router)
     - \-
     - `top_eco21_n16.rst`_
   * - threshold-voltage ECO on run 21
     - top, 16
     - cells swapped on the routed run, GDS, part of sign-off
     - -36.6 extracted
     - -0.48 extracted
     - -24.1 extracted (slow), -57.0 (fast)
     - \-
     - 0 (run 21's routes)
     - \-
     - `top_eco22_n16.rst`_
   * - top ECO 22, on the threshold-voltage ECO
     - top, 16
     - ECO routed (second start after DRT-1231), GDS
     - -80.2 extracted (-17.4 on its estimates)
     - -0.47 extracted
     - -3.3 extracted (slow), -31.4 (fast)
     - \-
     - 0 (router)
     - \-
     - `top_eco22_n16.rst`_
   * - final top database (threshold-voltage pass on ECO 22)
     - top, 16
     - cells swapped on the routed ECO, GDS, whole sign-off
     - -29.6 extracted
     - -0.157 extracted
     - -3.3 extracted (slow), -31.4 (fast)
     - \-
     - 0 (ECO 22's routes; sign-off DRC 0)
     - \-
     - `top_eco22_n16.rst`_
   * - top ECO 23, on the final database (not adopted)
     - top, 16
     - ECO routed (second start after DRT-1231), GDS
     - +1.6 extracted (+0.1 on its estimates)
     - 0
     - -25.1 extracted (slow), -46.8 (fast)
     - \-
     - 0 (router)
     - \-
     - `top_eco23_n16.rst`_
   * - threshold-voltage pass on ECO 23 (not adopted)
     - top, 16
     - cells swapped on the routed ECO, GDS, slack and electrical sign-off
     - +5.9 extracted
     - 0
     - -25.1 extracted (slow), -46.8 (fast)
     - \-
     - 0 (ECO 23's routes)
     - \-
     - `top_eco23_n16.rst`_
   * - top ECO 24, clock step off, with its threshold-voltage pass
     - top, 16
     - ECO routed, GDS, slack and electrical sign-off
     - -8.6 extracted (-7.0 on its estimates)
     - -0.044 extracted
     - met at every corner
     - \-
     - 0 (router)
     - \-
     - `top_eco24_n16.rst`_
   * - final top database (threshold-voltage pass with flops on ECO 24)
     - top, 16
     - one flop swapped on the routed ECO, GDS, whole sign-off
     - +5.4 extracted
     - 0
     - +1.6 extracted, met at every corner
     - \-
     - 0 (ECO 24's routes)
     - \-
     - `top_eco24_n16.rst`_
   * - top ECO 27, lane-boundary margins (stopped)
     - top, 16
     - ECO steps, stopped in the load step (EST-0104)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top_flat_clocks_n16.rst`_
   * - top ECO 28, delay cells in front of the lane pins, with its threshold-voltage pass (not adopted)
     - top, 16
     - ECO routed, GDS, slack, electrical, routing and LVS sign-off, flat measurements
     - -48.3 extracted (flat +1.3)
     - -0.178 extracted
     - -9.1 extracted (fast; flat -1.1)
     - \-
     - 0 (router)
     - \-
     - `top_flat_clocks_n16.rst`_
   * - top ECO 29a, clock-leaf splits and S0 upsizes, with its threshold-voltage pass (not taken further)
     - top, 16
     - ECO routed, GDS
     - +5.4 (flow's extraction)
     - 0
     - -4.7 (flow's extraction, fast, 7 scan links)
     - \-
     - 0 (router)
     - \-
     - `top_eco29_n16.rst`_
   * - top ECO 29b, 29a's changes and delay cells at the lane pins, frm_hop_pos and the held gates, with its threshold-voltage pass
     - top, 16
     - ECO routed, GDS, corners, parasitics, slack, electrical and clocks sign-off, flat measurements
     - +5.3 extracted (flat +5.3)
     - 0
     - -3.75 extracted (fast, 4 scan links; flat +3.9 at slow)
     - \-
     - 0 (router)
     - \-
     - `top_eco29_n16.rst`_
   * - top ECO 30, hold on 29b's routes, with its threshold-voltage pass
     - top, 16
     - ECO routed, GDS, every sign-off check but DRC and the RTL-only ones, flat measurements, scan shift
     - +5.3 extracted (flat +5.3)
     - 0
     - +2.5 extracted (fast; flat +2.5)
     - \-
     - 0 (router)
     - \-
     - `top_eco29_n16.rst`_
   * - top ECO 31, functional ECO of the alignment buffer's start flags on ECO 30: the final top database
     - top, 16
     - ECO routed, GDS, every sign-off check (SIGNOFF PASS with the reference of the same structure; FAIL on equivalence alone with the first), flat measurements, scan shift
     - +5.3 extracted (flat +5.3)
     - 0
     - +2.5 extracted (fast; flat +2.5)
     - \-
     - 0 (router), sign-off drc passes
     - \-
     - `top_eco31_n16.rst`_
   * - lane run 13, slew ECO
     - lane, 16
     - detailed route, GDS, sign-off (PASS)
     - +36.5 extracted
     - 0
     - +0.1 extracted (slow)
     - 0
     - 0
     - 6,729 (58.1%)
     - `lane_route13_n16.rst`_
   * - top run 22
     - top, 16
     - routed, GDS; its final steps stopped in the ECO route (DRT-1231)
     - -119.3 extracted (-41.6 after the tree)
     - \-
     - -50.1 extracted (fast)
     - 0
     - 0 (router)
     - \-
     - `top_route22_n16.rst`_
   * - top run 23
     - top, 16
     - routed, GDS, final steps, whole sign-off (FAIL: rtl, slack, clocks, electrical, levels)
     - -124.5 extracted (-9.9 after the tree); +5.1 on the final database
     - \-
     - -35.7 extracted (fast); -2.4 on the final database (fast)
     - 0
     - 0 (router)
     - 13,438 (synthesis)
     - `top_route23_n16.rst`_
   * - top run 24
     - top, 16
     - routed, GDS, eight final steps, whole sign-off of the final database: SIGNOFF PASS (29 checks); an earlier final database of five steps failed (slack, clocks, electrical, and eight netlist checks that could not read its netlist)
     - -103.9 extracted (-93.5 after the tree); +5.1 on the final database
     - \-
     - -42.3 extracted (fast); +8.6 on the final database (fast)
     - 0
     - 0 (router), sign-off drc passes
     - 13,394 (synthesis)
     - `top_route24_n16.rst`_

.. _trial_synthesis_n32.rst: trial_synthesis_n32.rst
.. _lane_place_n32.rst: lane_place_n32.rst
.. _lane_timing_n16.rst: lane_timing_n16.rst
.. _top_n16.rst: top_n16.rst
.. _lane_scan_n16.rst: lane_scan_n16.rst
.. _top_size_n16.rst: top_size_n16.rst
.. _lane_route_n16.rst: lane_route_n16.rst
.. _top_place_n16.rst: top_place_n16.rst
.. _lane_signoff_n16.rst: lane_signoff_n16.rst
.. _top_rtl_timing_n16.rst: top_rtl_timing_n16.rst
.. _top_loop_n16.rst: top_loop_n16.rst
.. _top_route_n16.rst: top_route_n16.rst
.. _top_merged_n16.rst: top_merged_n16.rst
.. _top_rtl_timing2_n16.rst: top_rtl_timing2_n16.rst
.. _top_route15_n16.rst: top_route15_n16.rst
.. _top_route16_n16.rst: top_route16_n16.rst
.. _top_place17_n16.rst: top_place17_n16.rst
.. _top_route18_n16.rst: top_route18_n16.rst
.. _top_rtl_timing3_n16.rst: top_rtl_timing3_n16.rst
.. _top_rtl_timing4_n16.rst: top_rtl_timing4_n16.rst
.. _top_route20_n16.rst: top_route20_n16.rst
.. _top_eco18_n16.rst: top_eco18_n16.rst
.. _top_route21_n16.rst: top_route21_n16.rst
.. _top_eco21_n16.rst: top_eco21_n16.rst
.. _top_eco22_n16.rst: top_eco22_n16.rst
.. _top_eco23_n16.rst: top_eco23_n16.rst
.. _top_eco24_n16.rst: top_eco24_n16.rst
.. _top_flat_clocks_n16.rst: top_flat_clocks_n16.rst
.. _top_eco29_n16.rst: top_eco29_n16.rst
.. _top_eco31_n16.rst: top_eco31_n16.rst
.. _lane_route13_n16.rst: lane_route13_n16.rst
.. _top_route22_n16.rst: top_route22_n16.rst
.. _top_route23_n16.rst: top_route23_n16.rst
.. _top_route24_n16.rst: top_route24_n16.rst

Datapath runs 10 to 13 and loop runs 10 to 12 placed two lines of RTL work
side by side, and top route run 10 took run 9's placement through the clock
tree to global route; each is numbered in its own record. Top run 14 places
the merged RTL. Accumulator runs 1 to 5 place the reworked accumulator,
loop and stream units on run 14's lane views. The RTL of run 5 is the one
kept. Top run 15 takes run 14's netlist through the taller band to GDS.
Top run 16 takes the reworked RTL, with fifteen scan chains at the top,
through the same floorplan, and run 17 repeats its placement with the scan
ports moved above the chains. Top run 18 takes the same RTL through a band
10.8 um taller, with the chains reordered by clock leaf after the tree, to
GDS and sign-off, and the top's ECO stage is tried on its routed
database. The third timing round places the next RTL once (run 1), and
top run 19 takes it through the tree on run 18's floorplan. Top runs 20a
to 20c try changes of the tree stage on run 19's placement, and run 20
takes the same RTL through placement, tree and global route. The fourth
timing round places each of its two commits anew and takes it through the
tree (runs 1 and 2 of its record), and top run 21 routes its second.

The RTL is frozen at ``8ac4d38``, the RTL of top runs 16 to 18. A later
RTL change needs a reason from a report, a review finding or a failing
test, and its record names it. The third timing round (``48f762a``) is the
first, with top run 16's families after the tree as its reason, the
fourth (``1c99bd6``) the second, with top run 20b's, and the alignment
buffer's start flags (``52e78d7``) the third, with its failing unit bench
as the reason (top ECO 31).

``signoff.csv`` is written by ``signoff run --record``: the lane's rows
by its whole run on routed run 13 with the slew ECO (verdict PASS, from
``973598d``), the
top's by its whole run on the final database, top ECO 31 (verdict PASS, the second whole run; see its record).
Later sign-off runs compare their main figures with it.

Runs that failed on the way are described in their records: the lane's
first floorplan (timing repair ran for minutes on a scan-enable path that
the SDC timed against rclk), the first scan swap (``swapMaster`` refuses a
flop with more pins, so the flop is now replaced under its name), the first
tap placement (unknown placement status), the first global placement (the
flow's own stop on port buffers without a supply connection), the top's
first floorplan (PDN-0179, a sliver channel between an SRAM halo and the
core edge, fixed by placing the SRAMs flush with the core's north and west
edges), and the top's first try at fencing the south strip (RSZ-3006 on
a port buffer held with ``dont_touch``).
