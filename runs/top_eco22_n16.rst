===================================================================
Threshold-voltage ECO and a second top ECO on routed run 21, N = 16
===================================================================

Routed top run 21 (`top_route21_n16.rst`_, main's RTL ``1c99bd6``) stays
the top's reference database. Its first ECO (`top_eco21_n16.rst`_) fixed
slew but lost setup, since its only lever on setup was new buffers whose
nets were judged on placement estimates, and it left the clock tree where
it was. This record takes run 21 through two new steps, one after the
other:

1. a threshold-voltage ECO (``make ral_top-vt``, ``flow/scripts/eco_vt.tcl``),
   which changes no wire, so that its timing is judged on the routed
   database's own extraction;
2. the top ECO (``make ral_top-eco``) on that result, with a new clock step
   that moves buffers standing far from their loads, and the tree's cells
   kept out of the slew repair.

Threshold-voltage ECO on run 21
===============================

The kit's R, L and SL cells of one function and size share one layout but
for the threshold implant, so a swap moves no pin and no wire, and the
extracted parasitics stay exact. The step swaps logic cells only: flops,
clock gates, tie and fill cells, macros and every cell on a clock net keep
their masters. A cell on a path that misses setup at the slow corner (or
comes within ``SETUP_TARGET``, 5 ps) goes to SL if the hold slack through
it at the fast corner is at least ``HOLD_GUARD`` (15 ps); the worst path
goes first, and the pass repeats until nothing changes. A cell on a path
that misses hold at the fast corner then goes one flavour slower (SL to L,
L to R) and is put back if the setup slack through it at the slow corner
falls under ``SETUP_GUARD`` (15 ps). Command::

   make ral_top-vt BUILD=build/top21 TOP_VT=build/top_vt21 NUM_CORES=4

From ``build/top_vt21/ral_top/logs/eco_vt.log`` (8 minutes at four
threads, the flow's 6_final.spef of run 21 at both corners)::

   Before: setup -153.9 ps at slow (427 endpoints, TNS -14.17 ns), hold -57.0 ps at fast (301 endpoints), hold -24.1 ps at slow
   Setup pass 1, 1663 cells to SL on 461 endpoints: setup -73.3 ps at slow (33 endpoints, TNS -0.69 ns), ...
   Setup pass 2, 63 cells to SL on 38 endpoints: setup -65.0 ps at slow (25 endpoints, TNS -0.53 ns), ...
   Setup pass 3, 12 cells to SL on 28 endpoints: setup -36.6 ps at slow (24 endpoints, TNS -0.49 ns), ...
   Setup pass 4, 3 cells to SL on 26 endpoints: setup -36.6 ps at slow (24 endpoints, TNS -0.48 ns), ...
   Setup pass 5, 0 cells to SL on 26 endpoints: ...
   Hold pass 1, 86 cells slower on 461 endpoints: ..., hold -57.0 ps at fast (282 endpoints), hold -24.1 ps at slow
   Hold pass 2, 10 cells slower on 424 endpoints: ...
   Hold pass 3, 0 cells slower on 418 endpoints: ...

1,837 swaps in all: 1,467 R to SL, 274 L to SL, 68 L to R and 28 SL to L.
The session's starting figures equal sign-off's on run 21 (setup -153.9 ps
on 427 endpoints, TNS -14.17 ns; hold -24.1 ps at SS). The worst hold
paths are scan links with no logic cell on them, so the hold swaps moved
the count of misses (301 to 282 at FF) but not the worst one. The flow's
final report and GDS followed (``ral_top-eco-finish``, 11 minutes).

``make measure-slvt`` on the result (``build/measure_vt21``): 5,896 SLVT
cells of 71,581, 8.24% (run 21: 4,183, 5.84%; limit 35%).

Sign-off on it, with the checks that a swap can change::

   signoff run signoff/ral_top.toml -D results=build/top_vt21/ral_top/results \
     --only corners,parasitics,slack,electrical,placement,routing,lvs -j 4 --out build/signoff/ral_top_vt21

==========================================  ==============  ==============
Figure (sign-off, extracted)                Run 21          Run 21 + VT
==========================================  ==============  ==============
Setup, func, SS (ps)                        -153.9          -36.6
Setup endpoints missing, TNS (ns)           427, -14.17     24, -0.476
Hold SS / TT / FF (ps)                      -24.1 / -34.3   -24.1 / -34.3
                                            / -57.0         / -57.0
Hold endpoints missing, SS / TT / FF        36 / 138 / 305  36 / 137 / 285
Slew misses SS / TT / FF                    238 / 71 / 93   179 / 71 / 93
Load misses SS / TT / FF                    3 / 3 / 3       3 / 3 / 3
==========================================  ==============  ==============

Placement, parasitics, corners and LVS pass. The clock checks were not run
on it: no cell of a clock net changed. Of the 24 setup misses, 23 are in
the FFT's butterfly ``g_pair[1].u_bf2i`` (a 14-stage MAJ carry chain whose
cells were all SL already, launched at 604.3 ps from band root 1's leaf
95), and one is the accumulator SRAM's read data into the read window
(-15.8 ps). The slew misses at SS fell from 238 to 179 because the SL
drivers have faster edges.

Flat timing across both levels (``make measure-flat
MEASURE_DIR=build/measure_vt21``, lane run 12's ECO netlist and SPEF):
func setup -36.6 ps and hold -41.4 ps at slow (run 21: -153.9 and -51.8 ps).

Second top ECO, on the threshold-voltage result
===============================================

The top ECO stage now has a step that moves clock buffers. Tracing run
21's tree had shown the latest 14 leaves of the loop's S0 gated tree (the
latest registers of core_clk, 627 to 655 ps) behind two BUFx16f
(``clkbuf_3_2__f`` and ``clkbuf_3_3__f`` of ``u_track.s0_clk``) that sat
61 and 71 um east of the leaf buffers they drive. Read at the slow corner
on run 21, ``clkbuf_3_3__f``'s net took 41.6 ps to leaf 5 with 128.5 ps
of slew at the leaf, where the tree stage's estimate (every clock wire at
M5's resistance) read 20.9 ps and 68.9 ps. The platform's own clock wire
values (51 ohm/um) read 44.5 ps. The trunk's straight nets, by contrast,
were close to the M5 estimate (19.9 ps extracted against 17.4 ps).

A buffer of a branch whose latest register is over 595 ps, and which
stands more than 40 um from the centre of its loads, moves to that centre,
a quarter of the way back toward its driver; its input and output nets are
routed again and, in the session, estimated with the platform's clock wire
values. A branch with a moved buffer keeps its delay cells. The tree's
cells are dont_touch while ``repair_design`` runs (in the first ECO one
upsized buffer had come back as a BUFx8). Command::

   make ral_top-eco BUILD=build/top21 TOP_ECO_DATABASE=build/top_vt21/ral_top/results/6_1_fill.odb \
     TOP_ECO=build/top_eco22 NUM_CORES=8

From ``build/top_eco22/ral_top/logs/eco_top.log`` (15 minutes at eight
threads)::

   Before, slow: 179 slew misses (worst -236.5 ps), 3 load misses (worst -3.40 fF), 36 hold misses (worst -24.1 ps), setup -36.6 ps
   Before, fast: 93 slew misses (worst -35.3 ps), 3 load misses (worst -3.52 fF), 282 hold misses (worst -57.0 ps), setup 170.8 ps
   [INFO FLW-0130] clkbuf_3_2__f_u_track.s0_clk: 61.1 um from its 7 loads, latest register 633.9 ps, moved to (385.9, 195.5).
   [INFO FLW-0130] clkbuf_3_3__f_u_track.s0_clk: 70.9 um from its 8 loads, latest register 655.1 ps, moved to (381.8, 207.4).
   [INFO FLW-0132] u_track.u_s0_gate.u_icg: a buffer below it was moved, its delay cells stay.
   [INFO FLW-0123] 12 delay cells removed and 0 clock buffers upsized.
   [INFO FLW-0124] u_track.u_s0_gate.u_icg after: latest 613.4 ps, earliest 557.6 ps.
   After slew repair, slow: 0 slew misses (worst 0.0 ps), 0 load misses (worst 0.00 fF), 18 hold misses (worst -19.7 ps), setup -17.4 ps
   After slew repair, fast: 0 slew misses (worst 0.0 ps), 0 load misses (worst 0.00 fF), 145 hold misses (worst -31.4 ps), setup 170.8 ps
   [INFO FLW-0097] 220 buffers resized for hold.
   Hold round 1: 128 endpoints under 5 ps.
   Hold round 2: 6 endpoints under 5 ps.
   Hold round 3: 0 endpoints under 5 ps.
   [INFO FLW-0095] 19 endpoints lost more than 3 ps of setup.
   [INFO FLW-0096] 186 cells inserted, 225 resized, 811 nets changed, 0 endpoints left.
   After, slow: 0 slew misses (worst 0.0 ps), 0 load misses (worst 0.00 fF), 0 hold misses (worst 0.0 ps), setup -17.4 ps
   After, fast: 0 slew misses (worst 0.0 ps), 0 load misses (worst 0.00 fF), 0 hold misses (worst 0.0 ps), setup 170.8 ps

The twelve delay cells came out of the same branches as in the first ECO
(band root 1, the burst gate, the queue entry 1 gate, the combiner's R
buffers and six of the loop's copy gates), 23.5 to 25.5 ps each. After
the clock step and the slew repair, and before any hold step, the hold
misses at FF were down from 282 to 145 on the session's figures; the two
steps' shares were not separated. The 19 endpoints that lost more than 3 ps of
setup all kept at least 19.8 ps, on the session's estimates.

Route
=====

The 811 changed nets lost their wires and got incremental global routes,
and ``flow/scripts/eco_top_route.tcl`` routed them in detail at eight
threads. Iteration 0 worked through the whole die in about 30 minutes and
left 3,428 violations, iteration 1 left 285 after another 30, and 59
minutes in, during iteration 2, the router stopped::

   [ERROR DRT-1231] Pin u_datapath.u_combiner.half_sum_re\[52\]$_DFF_P_/SE does not have access point

The net (``net24809``, a scan-enable branch) was not among the changed
nets. ``make ral_top-eco-release`` took its wires off as well
(``[INFO FLW-0111] net24809 of ... released``), and the route was started
again from the placed ECO at twelve threads::

   make ral_top-eco-release BUILD=build/top21 TOP_ECO=build/top_eco22 NUM_CORES=12
   make ral_top-eco-route BUILD=build/top21 TOP_ECO=build/top_eco22 NUM_CORES=12

The second route had 812 nets without wires and converged in 58.7
minutes, pin access included::

   [INFO FLW-0100] 812 changed nets without wires.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 3436 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 287 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 163 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 10 violations.
   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 100% with 2 violations.
   [INFO DRT-0195] Start 5th guides tiles iteration.
       Completing 100% with 2 violations.
       Completing 100% with 0 violations.
   [INFO FLW-0101] Detailed route took 58.733333333333334 minutes.

The Makefile's ECO route now does the release and the second start by
itself when the router stops with DRT-1231.

The flow's final report and GDS followed (``ral_top-eco-finish``).

The clock tree after the route
==============================

The routed ECO's clock arrivals (its own SPEF, slow corner, read with the
same per-buffer dump as in run 21's record) against run 21's:

===============================================  ===============  ===============
Branch (earliest to latest register, SS, ps)     Run 21           ECO 22
===============================================  ===============  ===============
loop's S0 gate (1,268 registers)                 577.7 to 655.1   578.9 to 631.7
accumulator burst gate (784)                     577.9 to 610.8   559.8 to 592.9
band root 1, ungated (2,430)                     572.0 to 618.2   554.8 to 601.0
east accumulator SRAM's clock                    615.7            598.4
loop's queue entry 1 gate (768)                  577.0 to 611.9   558.1 to 593.5
combiner R buffer 0 gate (576)                   596.9 to 611.8   577.8 to 592.8
loop's copy gate ``g_copy[4]`` slope (32)        593.6 to 597.5   575.4 to 579.4
loop's held gate (576)                           525.8 to 592.9   526.4 to 592.8
band root 0 (1,928)                              535.6 to 578.9   537.3 to 580.6
lane 2's ``core_clk`` pin                        344.7            346.6
===============================================  ===============  ===============

``make measure-clocks`` on the ECO (``MEASURE_DIR=build/measure_eco22``):
core_clk insertion 631.7 ps and skew 108.4 ps at SS, 412.5 ps and 94.0 ps
at FF (run 21: 655.1 / 132.9 and 435.0 / 117.3), latest sink
``u_track.s0_back[0][13]``, earliest ``u_track.held_s1_i_n[0][20]``.

The branches that lost a delay cell came 17 to 19 ps earlier, as meant,
and the burst gate kept its upstream buffer this time (592.9 ps, where the
first ECO had made it 622.2). The two moves gained less than the session
had estimated. ``clkbuf_3_3__f`` now sits beside its leaves, and they
came 28 ps earlier (leaf 5: 637.2 to 608.7 ps), but the long wire moved to
its input: ``clkbuf_2_1_0``, a BUFx8 that drives both moved buffers, now
drives about 40 um with 47.1 ps of slew, and the moved buffers' outputs
came 32 to 35 ps later than before. Below ``clkbuf_3_2__f`` the leaves
gained only 1 to 4 ps (leaf 3: 630.3 to 628.1 ps), and they now hold the
tree's latest register. The next step there is a strong driver for
``clkbuf_2_1_0``'s net (or a move of that buffer with its two loads),
judged on routed values again. Lane 2's latest flop stays at about 607 ps
(its pin at 346.6 ps and the lane's own 260.4 ps), so the trunk's west
half has to come about 7 ps earlier as well.

Threshold-voltage pass on the routed ECO
========================================

The ECO's new routes and cells moved setup again, so the threshold-voltage
step ran once more, on the ECO's own extraction::

   make ral_top-vt BUILD=build/top_eco22 TOP_VT=build/top_vt22 LANE_ROUTED_VIEWS=build/top21/ral_lane/views \
     LANE_ABSTRACT=build/top21/ral_lane/abstract NUM_CORES=8

From ``build/top_vt22/ral_top/logs/eco_vt.log``::

   Before: setup -80.2 ps at slow (25 endpoints, TNS -0.47 ns), hold -31.4 ps at fast (15 endpoints), hold -3.3 ps at slow
   Setup pass 1, 73 cells to SL on 35 endpoints: setup -29.6 ps at slow (13 endpoints, TNS -0.16 ns), ...
   Setup pass 2, 1 cells to SL on 18 endpoints: ...
   Setup pass 3, 1 cells to SL on 18 endpoints: ...
   Setup pass 4, 0 cells to SL on 18 endpoints: ...
   Hold pass 1, 4 cells slower on 44 endpoints: ...
   Hold pass 2, 0 cells slower on 40 endpoints: ...
   Logic and sequential cells by flavour after the swaps: SL 5971 R 37604 L 28171; 79 swaps

This database (``build/top_vt22/ral_top/results``) is the top's final
one. ``make ral_top-final`` now makes the same three steps from the
routed top into ``$(BUILD)/top_final``, and ``make signoff``, the
measurements, the scan shift and the hand-off read its result; the
figures here come from the three commands above, run one by one.

Sign-off
========

::

   signoff run signoff/ral_top.toml -D results=build/top_vt22/ral_top/results \
     --only corners,parasitics,slack,electrical,placement,routing,lvs -j 6 --out build/signoff/ral_top_vt22

==========================================  ==============  ==============  ==============
Figure (sign-off, extracted)                Run 21          Run 21 + VT     Final (ECO 22
                                                                            + VT)
==========================================  ==============  ==============  ==============
Setup, func, SS (ps)                        -153.9          -36.6           -29.6
Setup endpoints missing, TNS (ns)           427, -14.17     24, -0.476      13, -0.157
Hold SS / TT / FF (ps)                      -24.1 / -34.3   -24.1 / -34.3   -3.3 / -22.6
                                            / -57.0         / -57.0         / -31.4
Hold endpoints missing, SS / TT / FF        36 / 138 / 305  36 / 137 / 285  1 / 4 / 15
Slew misses SS / TT / FF                    238 / 71 / 93   179 / 71 / 93   11 / 1 / 6
Load misses SS / TT / FF                    3 / 3 / 3       3 / 3 / 3       1 / 1 / 1
==========================================  ==============  ==============  ==============

Placement, parasitics, corners, routing and LVS pass on the final database; shift mode
reads the same slack and electrical figures as func mode. Its setup
misses are the accumulator SRAM's read data into the read window (-29.6
ps, one endpoint) and the FFT butterfly ``g_pair`` (-18.3 ps, 12
endpoints). Its hold misses at FF all end at the loop's S0 registers,
from the held and S1 words, the accumulator's bin and the scan input. The
worst (-31.4 ps, ``held_s0_n[1][158]`` to ``s0_back[0][61]``'s scan
input) ends on leaf 79 below ``clkbuf_3_2__f``, clocked at 626.5 ps (SS),
where the session had read the whole S0 branch at 613.4 ps at most. The worst slew is 356.0 ps at
``hold27866/A`` (SS), and the one load miss is ``_66784_/Y`` at 23.3 fF
against 23.04 fF.

Sign-off's clocks check ran on top ECO 22 before the last pass, whose
swaps touch no clock net (``signoff run ... -D
results=build/top_eco22/ral_top/results --only clocks -j 2 --out
build/signoff/ral_top_eco22_clocks``, 83 minutes): 13 of 16 items pass;
1 of 666 port registers is over the 44.4 ps port skew at SS in func mode
only (``u_track.part_value[233]``, 45.6 ps; run 21: 3, 63.6 ps), and 9
clock pins are over the 60 ps clock slew at TT in both modes (worst 88.3
ps at ``u_track.part_value[38]``; run 21: 89.4 ps).

``make measure-slvt`` on it (``build/measure_vt22``): 5,971 SLVT cells of
71,755, 8.32%. Flat timing across both levels (``make measure-flat
MEASURE_DIR=build/measure_vt22``, lane run 12's ECO netlist and SPEF):

======================  ===============  ======================================
Mode, corner            Setup (ps)       Hold (ps), worst endpoint
======================  ===============  ======================================
func, slow              -29.6            -40.6, ``xsp_im_next[148]``
func, fast              +159.7           -31.4, ``u_track.s0_back[0][61]`` (SI)
shift, slow             +526.8           -43.3, ``u_dfe_pipe.west_stage[234]``
shift, fast             +669.4           -28.9, ``xsp_im_next[171]``
======================  ===============  ======================================

Run 21 read func hold -51.8 ps at slow and -57.0 ps at fast, shift hold
-60.3 and -39.5 ps. The top-level sign-off does not see the misses on
``xsp_im_next`` (top registers fed from lane outputs) and on the DFE's west
stage, which only flat timing shows; they were not studied here.

Whole sign-off and scan shift
=============================

A later session ran every check on this database, from main at
``eca98e4`` (about 2 hours at six jobs, beside the next ECO's session and
route; DRC 7,852 s of it)::

   signoff run signoff/ral_top.toml -D results=build/top_vt22/ral_top/results -j 6 \
     --out build/signoff/ral_top_final_full

The result line::

   SIGNOFF FAIL ral_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

DRC (0 violations on the deck's 345 windows of 1,725), LVS, IR drop
(0.80% VDD, 0.86% VSS, both worst at ``clock_sram3``), power (197.86 mW at
TT on the workload run), routing (945,841 um of wire, 0 violations),
equivalence, the RTL check, gate-level simulation, coverage (99.18% of
lines, 98.78% of branches), mutants (26 of 30, 18 of 20 in control),
structure, crossings, size, the SDC checks and levels pass. Slack,
electrical and clocks are open with the figures above. ``record`` fails
because ``runs/signoff.csv`` still holds run 21's slack (setup -153.9 ps,
hold -57.0 ps) against this database's -29.6 and -31.4 ps; the run was
made without ``--record``.

``make scan-shift-ral_top BUILD=build/top_vt22 LANE_ECO=build/lane_eco
TOP_FINAL=build/top_vt22/ral_top/results`` on its netlist: 79 of 79
chains with no mismatch (the top's 15 and the lanes' 64), 53 minutes in
Icarus.

Not done
========

* ``make ral_top-final`` has not run as one command; its three steps ran
  one by one as above, the ECO's route with its restart by hand.
* The hold misses into the S0 registers and the clock tree's remaining
  excess need a driver for ``clkbuf_2_1_0``'s net, judged on routed
  values; the trunk's west half needs about 7 ps for lane 2.

.. _top_route21_n16.rst: top_route21_n16.rst
.. _top_eco21_n16.rst: top_eco21_n16.rst
