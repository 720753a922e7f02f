=====================================================
Top run 20: gate branches off the trunk, setup first
=====================================================

Top run 20 takes the RTL of ``48f762a`` (the third timing round,
`top_rtl_timing3_n16.rst`_) through the flow with three changes to the
clock tree stage. Run 19 had taken the same RTL through the tree and ended
it at -185.4 ps. The synthesis and floorplan files were copied from run 19
(same RTL and scripts), and the flow's step targets were used, since make
would otherwise have rebuilt them from their dates. Commands::

   make BUILD=build/top20 NUM_CORES=2 lane-abstract
   (the flow's make, NUM_CORES=4) do-place do-cts
   (the flow's make, NUM_CORES=4, SKIP_INCREMENTAL_REPAIR=1) do-grt
   (the flow's make, NUM_CORES=12) do-5_2_route (stopped)

Causes and changes
==================

Hold repair against setup. Run 19's hold repair ran with
``-allow_setup_violations``. It put chains of up to eight BUFx2 on the
outputs of the loop's low S0 sums, whose short bits and scan links missed
hold into S1, while the same outputs start the stage's longest carries. The
stage ended at -185.4 ps after the setup repair had reached -91.3 ps. Hold
repair now keeps setup, and setup gets three passes over every violating
endpoint first (``flow/ral_top/repair.tcl``), where before it got two
passes on the worst endpoint only.

Gate branches. The clock gates hung on one branch from the port buffer, a
stage ahead of the trunk's root, because their gated trees are the band's
deepest. A path between a gated and a free register then shared only the
port buffer, and the 5% derate on the remaining 500 ps of both clock paths
cost it about 50 ps of setup and of hold (run 19's S0 to S1 path: 54 ps
between launch and capture, of which 6.9 ps came back as common path
pessimism). Each half of the band's gates now hangs on a root fed from that
half's trunk repeater (``clock_trunk_mid0`` and ``mid1``), so a gate and
the registers of its half share the trunk down to the repeater. The balance
script puts the delay that all gates of a half need ahead of that half's
root.

Lane views. The top's flow now reads lane views written from the final lane
(after its ECO), with the kit's 320 ps transition limit on every lane pin,
so that placement and the repair after global route see the slew into lane
inputs (routed run 18 had 124 of its 394 slew misses there).

Repair after global route. Run 18 skipped the flow's repair after global
route because run 16's had run 21 minutes into a congested route. It was
tried again here and stopped (below), so the routed database comes from a
second global route of the same tree without it.

Trials at the tree
==================

Each trial rebuilt only the tree stage from run 19's placement, 4 threads.
Figures after the stage: propagated clocks, clock wires at M5's
resistance, placement parasitics, slow corner (``4_cts.odb``).

=========  =====================================  ==========  ========  ============
Run        Change from run 19                     WNS (ps)    TNS (ns)  Hold buffers
=========  =====================================  ==========  ========  ============
19         none                                   -185.4      -19.6     6,151
20a        hold repair keeps setup                -91.4       -18.4     6,147
20b        20a, three full setup passes           -62.3       -0.63     6,158
20c        20a, gate branches off the repeaters   -86.0       -16.2     5,131
=========  =====================================  ==========  ========  ============

In 20c the setup repair started from 601 violating endpoints instead of
661, and ended at -85.8 ps instead of -91.3 ps. Run 20 combines 20b and
20c.

Placement and tree
==================

Placement with the new lane views found 1,063 slew violations (run 19:
1,020) and inserted 3,018 buffers (2,839). The band was balanced at
565.9 ps with 431 delay buffers, the worst branch 21.1 ps off. Setup
repair started from 539 violating endpoints and left -49.6 ps on 40 (201
s), and hold repair inserted 4,913 buffers (run 19: 6,151). After the
stage the worst setup slack is -48.1 ps and TNS -0.39 ns, and one family is
below -45 ps (``issue_held`` to ``operand``, the loop's operand pick).

Global route
============

Pin access took 629 s at 4 threads. Global route did not clear its
overflow in the 30 extra iterations (77, 44, 25, 16 and 18 gcells
overflowed at iterations 5 to 25) and kept 20 gcells over by one track (M2
2, M4 11, M6 7), all under and beside the east accumulator SRAM
(x 380 to 402 um, y 140 to 176 um), where the east lanes' buses, the DFE
bus and the loop's traffic pass the SRAM in the 34.9 um of rows below it.
Run 18, with the RTL before the third timing round, had no overflow after
three extra iterations. The route took 2,203 s.

The flow's repair on these routes was far from the tree stage's figures.
With parasitics estimated from the global routes, repair_design found 377
slew and 10 load violations and inserted 689 buffers (2,341 s). Setup
repair then started from -300.1 ps on 473 endpoints, where the tree stage
had ended at -48.1 ps, and left -262.2 ps on 197 after three passes
(974 s). Hold repair started from -206.8 ps on 2,340 endpoints, the worst
a scan link between two registers of the loop's S0 ring, which hang on one
gated tree that the tree stage had balanced, and had worked through 160
iterations in 12 minutes when the run was stopped. The global routes put
the clock nets on M4 to M7, where the tree stage had estimated every clock
wire at M5's resistance, and 20 gcells stayed overflowed at the band's
centre among the loop's and the accumulator's nets, so neither estimate is
a routed figure. A second global
route of the same tree without the repair (same settings, 2,958 s in all)
gives the database that is routed.


Detailed route
==============

Detailed routing of this global route started at 12 threads, beside the
fourth timing round's runs and top run 21's global route. Its first
iteration had reached 80% with 25,349 violations after 40 minutes when it
was stopped, because top run 21, with the fourth timing round's RTL, had
meanwhile routed globally with no overflow and had ended its tree stage at
-0.6 ps. Run 20 is therefore not routed, and its record ends here.

.. _top_rtl_timing3_n16.rst: top_rtl_timing3_n16.rst
