=========================================================
Third top ECO, on the final database of ECO 22, N = 16
=========================================================

The top's database after ECO 22 and its threshold-voltage pass
(`top_eco22_n16.rst`_, ``build/top_vt22``) missed setup by 29.6 ps on 13
endpoints, hold by up to 31.4 ps at FF on 15 endpoints into the loop's S0
registers, the slew limit at 11 pins and the core_clk insertion limit on
the S0 branch (631.7 ps). Reading its paths:

* The twelve ``g_pair`` setup misses are launched from band root 1's leaf
  95 at 587 ps and captured on band root 2's leaf 136 at 488 ps; with 15
  ps of common path credited, about 85 ps of the miss is skew between the
  two band roots, not the 14-stage carry chain alone.
* The SRAM read path (``u_accum.u_sram_im`` to ``window_data[7]``) is
  launched and captured under band root 1, the SRAM clocked about 100 ps
  after the capturing flop, and the data runs about 130 um east through
  the read window's mux and 110 um back, through an OR4x1 with 112 ps of
  slew.
* Five slew misses at SS were left by ``repair_design`` in ECO 22's own
  session and in this one: it found six and buffered two nets. The worst
  is an AO21x1 (``_69187_``) driving 356 ps into a hold buffer.
* The S0 gate's delay cells had stayed in ECO 22, since a buffer below the
  gate was moved then.

Two steps were added to the top ECO (``flow/scripts/eco_top.tcl``,
``1552354``), both after the hold steps so that the cells they resize keep
their nets' extracted values while they are judged:

1. Slew by resizing: the driver of a net still over the limit takes the
   smallest larger size of its own function and threshold voltage that
   brings the net's pins under 304 ps (320 ps less 5%), if hold through it
   keeps 5 ps at both corners and each cell driving its inputs keeps its
   setup slack or 5 ps.
2. Setup by resizing: each logic cell on the worst path to an endpoint
   under 5 ps tries its larger sizes and keeps the one that gives the
   endpoint the most slack (at least 0.5 ps more), under the same guards;
   two rounds.

Tried alone on ECO 22's final database in a session that wrote nothing
(four threads), the setup step resized 23 cells and took setup from -29.6
to -7.0 ps on the session's figures.

The ECO ran with ``CLOCK_MOVE=0``: a first start with the default move
distance moved ``clkbuf_2_1_0`` (40.4 um from its two loads, the BUFx8
whose net carried the long wire after ECO 22's moves) and again kept the S0
gate's delay cells. It was stopped after its clock step, since a move had
twice shifted the long wire to the next buffer up. Command (the Makefile
form; this run gave the same settings to ``flow/scripts/eco_top.tcl``
directly, so as to read the session before its route)::

   make ral_top-eco BUILD=build/top_vt22 TOP_ECO=build/top_eco23 TOP_ECO_SETTINGS=CLOCK_MOVE=0 \
     LANE_ROUTED_VIEWS=build/top21/ral_lane/views LANE_ABSTRACT=build/top21/ral_lane/abstract NUM_CORES=8

From ``build/top_eco23/ral_top/logs/eco_top.log`` (25 minutes at eight
threads beside a sign-off run)::

   Before, slow: 11 slew misses (worst -36.0 ps), 0 load misses (worst 0.00 fF), 1 hold misses (worst -3.3 ps), setup -29.6 ps
   Before, fast: 6 slew misses (worst -5.4 ps), 0 load misses (worst 0.00 fF), 15 hold misses (worst -31.4 ps), setup 175.3 ps
   [INFO FLW-0120] clock_band_root1: latest 601.0 ps, earliest 554.8 ps, 23.8 ps of delay cells removed, 0 buffers upsized.
   [INFO FLW-0120] u_track.g_copy[2].u_slope_gate.u_icg: latest 596.3 ps, earliest 589.3 ps, 23.9 ps of delay cells removed, 0 buffers upsized.
   [INFO FLW-0120] u_track.g_queue.g_entry[0].u_gate.u_icg: latest 596.1 ps, earliest 577.6 ps, 24.2 ps of delay cells removed, 0 buffers upsized.
   [INFO FLW-0120] u_track.u_s0_gate.u_icg: latest 631.7 ps, earliest 578.9 ps, 41.7 ps of delay cells removed, 0 buffers upsized.
   After slew repair, slow: 5 slew misses (worst -36.0 ps), 0 load misses (worst 0.00 fF), 11 hold misses (worst -12.9 ps), setup -29.6 ps
   After slew repair, fast: 6 slew misses (worst -5.4 ps), 0 load misses (worst 0.00 fF), 250 hold misses (worst -26.1 ps), setup 175.3 ps
   [INFO FLW-0097] 477 buffers resized for hold.
   Hold round 1: 57 endpoints under 5 ps.
   Hold round 2: 5 endpoints under 5 ps.
   Hold round 3: 0 endpoints under 5 ps.
   [INFO FLW-0134] c_value[53]: _69187_ AO21x1_ASAP7_75t_R to AO21x2_ASAP7_75t_R, slew 356.0 to 211.5 ps.
   [INFO FLW-0134] net32021: wire32022 BUFx16f_ASAP7_75t_R to BUFx24_ASAP7_75t_R, slew 325.4 to 324.2 ps.
   [INFO FLW-0134] net32011: wire32012 BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, slew 331.4 to 306.6 ps.
   [INFO FLW-0134] net32038: wire32039 BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, slew 335.3 to 309.1 ps.
   After slew resizing, slow: 0 slew misses (worst 0.0 ps), ...
   After slew resizing, fast: 6 slew misses (worst -4.2 ps), ...
   Setup round 1: 23 endpoints under 5 ps.  62 cells resized.
   Setup round 2: 5 endpoints under 5 ps.
   After setup resizing, slow: 0 slew misses (worst 0.0 ps), 0 load misses (worst 0.00 fF), 0 hold misses (worst 0.0 ps), setup 0.1 ps
   [INFO FLW-0095] 2 endpoints lost more than 3 ps of setup.
   [INFO FLW-0096] 63 cells inserted, 553 resized, 1282 nets changed, 0 endpoints left.

The four delay cells' removal made their branches earlier, so paths
launched there lost hold: 250 misses at FF after the clock step, which
the hold steps cleared with 477 resized and 63 new cells. The session read
the S0 branch after its delay cell came out at 560.9 ps latest and
508.1 ps earliest, 29 ps more than the cells' own delay; the removed
cells' loads joined a net whose extracted values do not yet include them,
so those figures are optimistic until the route. One BUFx16f became a
BUFx24 for 1 ps of slew on a long wire; the step keeps any gain. The two
endpoints that lost setup kept 34.0 and 43.9 ps.

Route
=====

``make ral_top-eco-route`` (eight threads): 1,282 nets without wires. The
first start stopped in its third iteration with DRT-1231 on a scan enable
pin that the ECO had not touched (``u_track.s0_front[1][0]``'s SE,
``net25020``); the Makefile released that net and started again, as it
now does by itself.

The second start had 1,283 nets without wires and converged in 70.6
minutes at eight threads (1,866, 129 and 74 violations after the first
three iterations, then 9, 5, 1, 1 and 0); the flow's final report and GDS
followed.

Threshold-voltage pass
======================

::

   make ral_top-vt BUILD=build/top_eco23 TOP_VT=build/top_vt23 LANE_ROUTED_VIEWS=build/top21/ral_lane/views \
     LANE_ABSTRACT=build/top21/ral_lane/abstract NUM_CORES=10

From ``build/top_vt23/ral_top/logs/eco_vt.log``::

   Before: setup 1.6 ps at slow (0 endpoints, TNS 0.00 ns), hold -46.8 ps at fast (260 endpoints), hold -25.1 ps at slow
   Setup pass 3, 10 cells to SL on 1 endpoints: setup 5.9 ps at slow (0 endpoints, TNS 0.00 ns), ...
   Hold pass 2, 54 cells slower on 276 endpoints: setup 5.9 ps at slow (0 endpoints, TNS 0.00 ns), hold -46.8 ps at fast (220 endpoints), hold -25.1 ps at slow
   Logic and sequential cells by flavour after the swaps: SL 5930 R 37712 L 28163; 156 swaps

Sign-off and measurements
=========================

::

   signoff run signoff/ral_top.toml -D results=build/top_vt23/ral_top/results --only slack,electrical \
     -j 4 --out build/signoff/ral_top_vt23
   make measure-slvt measure-clocks MEASURE_DIR=build/measure_vt23 TOP_RESULTS=build/top_vt23/ral_top/results \
     LANE_RESULTS=build/lane_eco/ral_lane/results MEASURE_THREADS=1

==========================================  ==================  ==================
Figure (sign-off, extracted; own            ECO 22's final      ECO 23 + VT
measurements for the clocks)                database
==========================================  ==================  ==================
Setup, func, SS (ps)                        -29.6 (13)          +5.9 (0)
Hold SS / TT / FF (ps)                      -3.3 / -22.6        -25.1 / -37.1
                                            / -31.4             / -46.8
Hold endpoints missing, SS / TT / FF        1 / 4 / 15          9 / 47 / 227
Slew misses SS / TT / FF                    11 / 1 / 6          0 / 0 / 0
Load misses SS / TT / FF                    1 / 1 / 1           1 / 1 / 1
core_clk insertion, skew, SS (ps)           631.7, 108.4        643.0, 119.6
core_clk insertion, skew, FF (ps)           412.5, 94.0         428.2, 109.6
SLVT cells                                  8.32%               8.26% (5,930 of
                                                                71,814)
==========================================  ==================  ==================

Setup is met in both modes at every corner and no pin breaks the slew
limit; the slew row in ``signoff/pending`` has nothing under it on this
database. The load miss is the same driver (``_66784_/Y``, 23.3 fF against
23.04 fF): the ECO's own reading of that net is under the limit, so no
step sees it. Hold is worse, worst still ``held_s0_n[1][158]`` into
``s0_back[0][61]``'s scan input, and the clock tree is worse.

The clock step misread its edits
================================

The routed ECO's clock arrivals (slow corner, per-buffer dump) against ECO
22's final database:

===============================================  ===============  ===============
Branch or cell (SS, ps)                          ECO 22 final     ECO 23
===============================================  ===============  ===============
S0 gate's ICG output                             424.1            434.3
S0 registers, earliest to latest                 578.9 to 631.7   589.5 to 643.0
accumulator burst gate's ICG output              448.1            478.3
accumulator burst gate's registers               559.8 to 592.9   590.0 to 623.0
band root 1's buffer output                      399.3            380.8
``g_copy[4]`` slope gate's registers             575.4 to 579.4   614.4 to 618.3
lane 2's ``core_clk`` pin                        346.6            346.6
===============================================  ===============  ===============

Band root 1 lost one delay cell and came 18.5 ps earlier, as meant. The S0
gate lost its one (41.7 ps as read) and came 10 ps later, and gates that lost nothing came 30
to 39 ps later. A removed delay cell's loads join its input net, and the
session kept that net's extracted values, which have no wire to the new
load, so it read the new pin as if it sat at the driver. The S0 gate's
delay cell stood beside the gate, so the gate's clock pin now hangs at the
end of the long wire that the cell used to end, on the net of
``clkbuf_2_3_0`` of clock gate root 0: the gate sees that net's slower
edge, and the net's added load slows the other gates on it. The step read
the S0 branch at 560.9 ps latest after its edit; routed, it is at 643.0
ps. Hold was repaired against those readings, and the paths launched from
the gates that came later than read, or captured under them, are the new
hold misses.

This database is not adopted. The top's final database stays ECO 22's
(``build/top_vt22``), which has the whole sign-off and the scan shift.

What follows
============

* The clock step must estimate a net that gains loads (the platform's
  clock wire values, as the move step does) or keep delay cells that stand
  beside a gate; until then a top ECO runs with the clock step off
  (``CLOCK_LATEST`` above every arrival, ``CLOCK_MOVE=0``).
* A fourth top ECO with the clock step off ran on ECO 22's final
  database (`top_eco24_n16.rst`_): after its route and threshold-voltage
  pass, setup -8.6 ps on 7 endpoints, hold met, no slew miss. Its
  first start stopped after its hold steps with a Tcl parse error
  ("extra characters after close-brace" at line 785) two minutes after
  ``eco_top.tcl`` had been edited under it (a comment, 8 lines longer, in
  an earlier part), and the same code had parsed in a session on its own.
  This reads as the session taking its script command by command from the
  file, so a script must not change under a running session; it was not
  tested further. It was started again with the script unchanged.
* The worst of the clock pins over the 60 ps clock slew at TT in
  sign-off (``u_track.part_value[38]``) is one of six flops of the S0
  tree's leaf 77 that sit at the end of a long branch of its net: 93.7 to
  95.3 ps of slew at SS, against 49 ps at the leaf's ten other flops, and
  no other core_clk sink reads over 76 ps at SS. Which are the other
  three pins of the nine was not read. A leaf buffer near those six flops
  would serve them; no step does that yet.

.. _top_eco22_n16.rst: top_eco22_n16.rst
.. _top_eco24_n16.rst: top_eco24_n16.rst
