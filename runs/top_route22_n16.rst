==================================================
Top run 22: main's RTL laid out again from scratch
==================================================

Why
===

Four defects were mended after top ECO 31 was signed off, each with a
unit bench that failed before the change (``b7a9ae6``, ``992d897``): the
accumulator window read, the residual output's drop rule, the deskew
window cap and the timing exception on ``hrst_n``. The top had to be laid
out again, and its tree stage now aims at the lanes' measured insertion in
place of a typed 245 ps. The build folder of run 21 and its ECOs was gone,
so the lane was rebuilt first (`lane_route13_n16.rst`_) and the top was
built from its synthesis on: synthesis at ``992d897`` (main's RTL since),
placement at ``1db6c81``, the tree, route and ECOs at ``6373bb2``::

   make ral_top-synth NUM_CORES=4
   make ral_top-finish NUM_CORES=12       (placement and the first tree)
   (the flow's do-cts on the same placement, with the trunk of 6373bb2)
   make ral_top-finish NUM_CORES=12       (global route, route, GDS)
   make ral_top-final NUM_CORES=12

Placement
=========

A development placement with the placed lane's views (``build/topdev``)
put the hop-position select of ``top_deskew`` beside the east lanes'
``sts_hop_pos`` pins. The path from lane 0's ``sts_marker`` then ran from
x = 38 um to the decision at x = 270 um, out to x = 532 um and back to the
register at x = 300 um, 787 ps in the top against the 533 ps that the lane
budgets leave it, and read -215.3 ps after the tree::

   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_deskew.frm_hop_pos[3]$_SDFF_PP0_
     418.4 ^ u_lane0/core_clk (ral_lane)
     841.6 v u_lane0/sts_marker (ral_lane)
    1418.4 ^ wire22170/Y (BUFx6f_ASAP7_75t_SL)
    1465.8 ^ _90891_/Y (AO22x2_ASAP7_75t_SL)
    1628.4 ^ u_deskew.frm_hop_pos[3]$_SDFF_PP0_/D
    -217.6   slack (VIOLATED)

Placement now fences the release decision, found by tracing the netlist
from those lane pins to the release registers (127 gates and 40
registers), in a 40 x 18 um region below the accumulator SRAMs at the
band's centre (``flow/ral_top/global_place_pre.tcl``). With the fence the
worst setup after the tree was -28.3 ps in the FFT on the development run,
and -41.6 ps on the same endpoint in run 22, with the routed lane's views.

The tree
========

The first tree of run 22 took the lanes' mean register arrival from the
routed lane's views (172.2 ps behind the pin, derated) and balanced the
band to 493.8 ps with 240 delay buffers, but the loop's s0 gate (1,268
registers on one gate) stayed 85.9 ps behind, since its gate branch and the
four levels below it arrive later than the target without any delay::

   FLW band branch u_track.u_held_gate.u_icg     576 sinks   0 delays,  +18.6 ps from the lanes
   FLW band branch u_track.u_s0_gate.u_icg      1268 sinks   0 delays,  +85.9 ps from the lanes
   [INFO FLW-0047] Band balanced to 493.8 ps with 240 delay buffers (1 shared by the gates), worst branch 85.9 ps off.

The trunk script now gives every gate of more than 512 registers a root
buffer of its own beside it, fed from its half's repeater (ten gates).
The first tree's route was stopped at the start of detailed routing, and
the tree was built again on the same placement::

   [INFO FLW-0153] Lane insertion 172.2 ps from its views, target 510.9 ps.
   [INFO FLW-0047] Band balanced to 510.9 ps with 218 delay buffers (29 shared by the gates), worst branch 17.7 ps off.

Setup after the tree was -41.6 ps (TNS -0.108 ns, the FFT twiddle's
``acc_re[32]``), with 5,743 hold buffers.

Route
=====

Global route had no overflow (1,167,285 um). Detailed routing converged in
seven iterations in 51.5 minutes at twelve threads (29,692 / 5,040 / 3,550
/ 164 / 23 / 6 / 6 / 0 violations), and the final report and GDS followed.
The flow's final report reads the routed database at -119.3 ps of setup
(534 endpoints) and -50.1 ps of hold at the fast corner (2,127 endpoints)
with its extraction.

Clocks on the routed database
=============================

``make measure-clocks`` on the routed top (``build/measure_run22``), flat
over the top and its lanes at the slow corner with the 5% late derate:

============================  ==================  ==========
Figure                        Measured            Limit
============================  ==================  ==========
core_clk insertion            571.9 ps            600 ps
core_clk skew                 118.1 ps            100 ps
Lanes' registers              492.5 to 568.8 ps
Top's registers               453.8 ps up
============================  ==================  ==========

The routed tree is not the tree the stage balanced. Read branch by branch
on the routed database, the west gate root's input arrives at 267.3 ps and
the east one's at 193.0 ps from repeaters that both drive at about 155 ps:
the west repeater's net now also runs to the roots of the large gates of
the west half, and its routed wire is much slower than the placement
estimate. The lanes' pins spread from 332.6 ps (lane 4) to 372.6 ps
(lane 0), and the branch means from 475.1 ps (the accumulator's burst
gate) to 554.2 ps (a loop queue entry), where the stage had them within
17.7 ps of 510.9 ps. A buffer of its own between each repeater and the
large gates' roots, and the gate roots' wires estimated as they route, are
the next changes to the tree.

The lane alone, from its pin and with its SDC's driving cell and derate:
core_clk 201.9 ps with 32.3 ps of skew, rclk 210.0 ps with 25.6 ps at the
slow corner (118.8 / 21.2 ps and 128.0 / 19.7 ps at the fast).

.. _lane_route13_n16.rst: lane_route13_n16.rst

Routed arrivals against the stage's estimate
============================================

The tree stage balances on placement estimates. Read again on run 22's
databases (without the derate), the estimate after the tree, the estimate
from a global route of the tree stage's database and the extraction of
the routed one give, in ps:

==========================  ==============  ==============  ==============
Pin or branch mean          Placement       Global route    Extracted
==========================  ==============  ==============  ==============
lane 0 / lane 4 pin         354.6 / 348.1   358.4 / 348.5   374.4 / 334.7
band root 0 registers       536.8           548.0           548.9
band root 2 registers       511.1           518.5           487.1
burst gate registers        498.2           512.6           475.1
s0 gate registers           499.9           512.0           483.2
==========================  ==============  ==============  ==============

The global route's estimate misses the extraction as much as the
placement's does, so the tree is not balanced on it. The west trunk and
west branches come out later than both estimates and the east ones earlier,
and the west repeater's net was the one that also carried the long wires
to the large gates' roots. Run 23 puts those roots on a feed buffer of
their own beside each repeater.

Final database
==============

``make ral_top-final NUM_CORES=12`` did not finish. The threshold-voltage
pass took setup from -119.3 to -10.4 ps and hold at the fast corner to
-46.7 ps (3,893 swaps). The top ECO then inserted 1,266 cells and resized
994, with setup at +4.6 ps, 10 hold misses at the fast corner (worst
-5.7 ps) and 7 slew misses at the slow corner (worst -48.6 ps) before its
route. The ECO route stopped three times on a scan pin without an access
point, a different one each time, and the make step allowed three tries::

   [ERROR DRT-1231] Pin u_datapath.u_fft.u_pipeline.g_pair\[0\].g_twiddle.u_twiddle.im_re\[32\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_track.g_copy\[1\].slope_word\[2\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_accum.carry_n\[1\]\[119\]$_DFF_P_/SI does not have access point

The step now allows eight tries. Run 22 was not taken further, since the
deskew window's cap while J runs changed the top's RTL, and top run 23
lays it out again.
