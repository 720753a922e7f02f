==========================================
Top ECO on routed top run 18, N = 16
==========================================

Routed top run 18 (`top_route18_n16.rst`_) skips the flow's repairs after
global route, so its sign-off left three kinds of electrical and hold
misses on an otherwise clean layout: hold at 502 endpoints at the slow
corner (worst -37.8 ps, loop registers and scan links), the slew limit at
394 pins at the slow corner (124 of them lane inputs, worst 861 ps into
lane 7's ``frm_drop``) and the load limit at one driver. ``make
ral_top-eco`` is the stage that repairs them on the routed database. It
was run on run 18 as::

   make ral_top-eco BUILD=build/top18 TOP_ECO=build/top_eco18 NUM_CORES=4

The stage
=========

``flow/scripts/eco_top.tcl`` loads the slow and fast corners with the
SRAM views and the routed lane views (320 ps on every lane pin), reads
``6_final.spef`` at both corners and the functional SDC with ``scan_en``
free, so that scan links are timed for hold too. The SPEF that sign-off
extracted from run 18 equals the flow's ``6_final.spef`` but for its date line, and
this session's slack equals sign-off's (-269.19 ps setup at SS, -37.83 ps
hold at SS, -23.56 ps at FF). It then works in three steps:

#. ``repair_design`` at a 5% slew and load margin.
#. Hold by resizing: 403 of the 577 endpoints that missed hold at either
   corner are driven through one of the flow's hold buffers (BUFx2 RVT).
   Such a buffer on the endpoint's shortest path is swapped for the
   smallest slower delay cell (HB2xp67, with BUFx2's footprint, then
   HB3xp67 and HB4xp67) that brings the endpoint to the 5 ps margin at
   both corners, and only while every path through it keeps its setup
   slack.
#. Hold by new cells: a delay cell (BUFx2 RVT or HB2 to HB4) goes in
   front of each endpoint pin still short, or in front of the first pin
   back along its shortest path where setup can take it. Loads of one net
   within 10 um share a cell. Up to three rounds.

After each step the new and resized cells are legalised with every old
cell locked. Every net is then estimated from placement, and the SPEF
without the nets that ``repair_design`` changed is read over the
estimates, so the new nets keep their estimates and the rest their
extracted values. (In the first placement below, the nets that the hold
steps changed were estimated too.) The stage reports the
slew, load and hold misses left and every endpoint whose setup is more
than 3 ps worse than before. The changed nets lose their wires, global
route takes them incrementally, and ``flow/scripts/eco_top_route.tcl``
runs the detailed route, fill and ``global_connect`` in a session of its
own and writes the variant's ``6_1_fill.odb``. ``make ral_top-eco-finish``
then runs the flow's final report and GDS, as the lane's ECO does.

The placed ECO
==============

First placement, from ``build/top_eco18/ral_top/logs/eco_top.log``::

   Before, slow: 394 slew misses (worst -541.0 ps), 0 load misses, 502 hold misses (worst -37.8 ps), setup -269.2 ps
   Before, fast: 273 slew misses (worst -486.9 ps), 1 load misses (worst -1.06 fF), 357 hold misses (worst -23.6 ps), setup 86.1 ps
   [INFO RSZ-0038] Inserted 201 buffers in 165 nets.
   After slew repair, slow: 5 slew misses (worst -2.4 ps), 0 load misses, 502 hold misses (worst -37.8 ps)
   [INFO FLW-0097] 417 buffers resized for hold.
   After hold resizing, slow: 243 hold misses (worst -61.5 ps)
   Hold round 1: 473 endpoints under 5 ps.
   Hold round 2: 290 endpoints under 5 ps.
   Hold round 3: 97 endpoints under 5 ps.
   [INFO FLW-0095] 0 endpoints lost more than 3 ps of setup.
   [INFO FLW-0096] 1000 cells inserted, 421 resized, 2250 nets changed, 0 endpoints left.
   After, slow: 5 slew misses (worst -2.4 ps), 0 load misses, 0 hold misses, setup -269.2 ps
   After, fast: 6 slew misses (worst -3.3 ps), 0 load misses, 0 hold misses, setup 86.1 ps

The session took 29 minutes at four threads, most of it in the hold
steps' path queries. The largest move in legalisation was 6.2 um.

Too many cells in the first placement
-------------------------------------

The stage reached hold on placement estimates, but with 799 hold cells
(432, 272 and 95 in the three rounds) for 577 endpoints, where one cell an
endpoint was planned. A cell chosen from its delay at a flop's D pin
(HB2xp67 adds 61 ps at SS and 28 ps at FF there, measured on run 18)
should have closed most endpoints in one round. What we think happens is
that the driving net of each endpoint, whose load moves to the new cell,
is then estimated from placement instead of extracted, and the weak scan
flops that drive most of these nets (SDFHx1, 81 ps into 5.3 fF extracted)
get faster by about as much as the cell adds. Hold resizing shows the same
effect: its swaps were judged on extracted values and met the margin, but
after the estimate the worst hold read -61.5 ps. This was not checked
net by net, but the second placement below, which keeps those nets'
extracted values, needed 224 hold cells instead of 799.

Second placement, extracted values kept
---------------------------------------

The stage was changed so that the hold steps keep the extracted values of
the nets they touch (a resized buffer barely moves, and a net whose load
moves to a cell beside it keeps most of its wire). Only the nets that
``repair_design`` changed, and the new nets, are estimated. Run again on
run 18 into ``build/top_eco18b`` (28 min 26 s, the placement only)::

   After hold resizing, slow: 28 slew misses (worst -290.7 ps), 1 load misses (worst -3.53 fF), 120 hold misses (worst -38.1 ps)
   Hold round 1: 211 endpoints under 5 ps.
   Hold round 2: 29 endpoints under 5 ps.
   Hold round 3: 3 endpoints under 5 ps.
   [INFO FLW-0095] 0 endpoints lost more than 3 ps of setup.
   [INFO FLW-0096] 425 cells inserted, 421 resized, 1592 nets changed, 0 endpoints left.
   After, slow: 28 slew misses (worst -290.7 ps), 1 load misses (worst -3.53 fF), 0 hold misses, setup -269.2 ps
   After, fast: 6 slew misses (worst -3.3 ps), 1 load misses (worst -3.53 fF), 0 hold misses, setup 86.1 ps

The hold cells fell from 799 to 224 (192, 29 and 3 in the rounds). It
also shows what the estimates had hidden in the first placement: the
resizing puts weak delay cells (HB3xp67, HB4xp67) on some hold buffers
whose routed nets are long, and 28 pins then miss the slew limit at the
slow corner and one the load limit. The resizing must check the limits
at the cell it swaps in; it does not yet. This second placement was not
routed.

==========================================  ============  ================  ================
Figure                                      Run 18        First placement   Second placement
==========================================  ============  ================  ================
Hold, slow, worst (ps) / misses             -37.8 / 502   0 misses          0 misses
Hold, fast, worst (ps) / misses             -23.6 / 357   0 misses          0 misses
Slew misses, slow / fast                    394 / 273     5 / 6             28 / 6
Worst slew miss, slow (ps)                  -541.0        -2.4              -290.7
Load misses                                 1 (fast)      0                 1
Setup, slow (ps)                            -269.2        -269.2            -269.2
Endpoints more than 3 ps worse in setup     \-            0                 0
Cells inserted / resized                    \-            1,000 / 421       425 / 421
Changed nets                                \-            2,250             1,592
==========================================  ============  ================  ================

Run 18's column is sign-off's (and this session's, which gives the same
figures). The two placements' columns are the stage's own figures on
extracted values for the old nets and placement estimates for the new
ones, before routing. No sign-off run has judged either.

Routing
=======

The first route (``eco_route_1.log``, four threads) read the placed
database with 2,250 nets without wires. Pin access scanned all 84,164
instances and took 14 min 8 s, with no pin left without an access point
(``stdCellPinNoAp = 0``). Iteration 0 then worked through the whole die
at 20 GB:

=========  ===========  ============
Progress   Violations   Elapsed
=========  ===========  ============
10%        484          4 min 16 s
30%        2,399        15 min 27 s
50%        3,715        27 min 48 s
70%        5,600        39 min 37 s
80%        5,656        42 min 55 s
=========  ===========  ============

It then stopped on a pin of a flop that the ECO had not touched::

   [ERROR DRT-1231] Pin u_track.g_queue.g_entry\[1\].entry_phase\[66\]$_DFF_P_/SE does not have access point

The SE pin's net (``net28911``, a leaf of the scan enable tree) was not
among the changed nets. A second route with every stored access point
destroyed first (as the lane's route does) gave the same pin access
figures in 14 min 49 s and the same counts in iteration 0 (2,311
violations at 20%, 13 min 13 s), so the router is deterministic here and
that change was dropped. The second route was stopped there.

The remedy that served on another ASAP7 block is to take the named pin's
net off its wire and route again. ``make ral_top-eco-release`` reads the
DRT-1231 pins from the route's log and does that with
``flow/scripts/eco_release.tcl``, adding the nets to the changed list; on
a copy of the placed database it released ``net28911`` in 5 s. The route
after it (``make ral_top-eco-route``) has not run, so we do not know
whether more such pins follow, and each try costs about an hour at four
threads before the router reaches that point again.

Not done
========

Neither placement has a routed database, so there is no final report,
GDS or sign-off of the ECO, and every figure after the ECO above is the
stage's own estimate. Open, in order:

* The resizing for hold checks setup but not the slew and load limits of
  the delay cell it swaps in (28 slew misses and one load miss in the
  second placement). The new hold cells are not checked either.
* The route of the first placement stops with DRT-1231 at 80% of
  iteration 0, about an hour in. The release of that pin's net and the
  route after it have not run.
* The detailed route works through the whole die in its first iteration
  however few nets change: 14 to 15 minutes of pin access and about 55
  minutes for iteration 0 at four threads, with 5,656 violations at 80%.
  How many iterations it then needs is not known.
* Hold was judged in the functional mode with ``scan_en`` free, which
  covers the scan links, at the slow and fast corners. The shift mode and
  the typical corner, which sign-off also reads, were not timed by the
  stage.
* The lane's ECO (``make ral_lane-eco``) and its scripts are unchanged
  and were not run again.

.. _top_route18_n16.rst: top_route18_n16.rst
