==========================================
Top run 21: the fourth timing round routed
==========================================

Top run 21 takes the RTL of ``1c99bd6`` (the fourth timing round,
`top_rtl_timing4_n16.rst`_) through the flow of run 20
(`top_route20_n16.rst`_): the clock gates on two branches from the trunk's
repeaters, three full setup passes before a hold repair that keeps setup,
and the lane views from the final lane. Its synthesis, placement and tree
are run 2 of the fourth timing round, built with the flow of ``f4307c4``,
whose tree stage equals main's. Commands::

   make -o lane-abstract BUILD=build/top NUM_CORES=4 ral_top-cts     (run 2 of the timing round)
   (the flow's make, NUM_CORES=3) do-grt
   (the flow's make, NUM_CORES=12) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

Placement and tree
==================

Placement found 893 slew violations and inserted 2,493 buffers. The band
was balanced at 565.4 ps with 411 delay buffers, the worst branch 23.1 ps
off. Setup repair started from 538 violating endpoints and left -0.08 ps on
one (119 s), and hold repair inserted 5,884 buffers. After the stage the
worst setup slack is -0.6 ps, TNS -0.001 ns (the loop's multiplier), with
propagated clocks, clock wires at M5's resistance and placement parasitics
at the slow corner.

Before the tree, with ideal clocks, the placement reads -150.8 ps on the
release hop from lane 0 (``sts_marker`` to ``frm_hop_pos``) and -119.7 ps
from ``resid_tready`` into the output registers. Both are timed against
the tree's latency: the lane view's clock-to-output holds the lane's own
insertion, and the port budgets count from the clock arrival at the
registers, so neither is a figure of the placed logic.

Global route
============

Global route had no overflow after four extra iterations (253 s), where
run 20, on the RTL before the fourth round and the same floorplan, kept 20
gcells overflowed after 30 (2,078 s). Pin access took 1,620 s at 3
threads, beside run 20's detailed route. The flow's repair after global
route is off (`top_route20_n16.rst`_).

Detailed route
==============

Detailed routing ran at 12 threads, beside run 20's stopped route, a
check run of the tree stage and two CI rehearsals. It converged in 17
iterations in 2 h 38 min (9,489 s):

============  ====================================================================
Run           Violations after each iteration
============  ====================================================================
run 18        30,777 / 5,751 / 3,968 / 165 / 35 / 12 / 12 / 10 / 0
run 21        31,993 / 6,949 / 5,945 / 688 / 326 / 205 / 162 / 140 / 110 / 69 / 23
              / 5 / 3 / 3 / 1 / 1 / 0
============  ====================================================================

The first iteration took about 50 minutes and the second about 30; run 18
took 1 h 37 min in all at 12 threads on an idle machine.

Finish and sign-off
===================

The flow's finish (fill, final report with extraction, 718 s) and GDS
followed at 12 threads (``do-finish do-gds``). ``signoff run`` then judged
the routed database with some checks only::

   signoff run signoff/ral_top.toml -D results=build/top21/ral_top/results \
     --only corners,parasitics,slack,electrical,clocks,placement -j 8 --out build/signoff/ral_top21

Placement, parasitics and corners pass. Slack, electrical and clocks fail,
with their rows in ``signoff/pending``. The clocks check (2,441 s) finds 3
of 666 port registers over the 44.4 ps port skew at every corner (worst
``u_track.part_value[233]``, 63.6 ps from the mean at SS; run 18 had 8 on
the DFE's east column), and 9 clock pins over the 60 ps clock slew at TT
(worst 89.4 ps at ``u_track.part_value[38]``). DRC, LVS, IR drop, power
and the function checks were not run on this database.

==========================================  ==============  ==============
Figure (sign-off, extracted)                Run 18          Run 21
==========================================  ==============  ==============
RTL                                         ``8ac4d38``     ``1c99bd6``
Setup, func, SS (ps)                        -269.2          -153.9
Setup endpoints missing                     1,350           427
Hold SS / TT / FF (ps)                      -37.8 / -27.0   -24.1 / -34.3
                                            / -23.6         / -57.0
Hold endpoints missing, SS / TT / FF        502 / 401 /     36 / 138 / 305
                                            345
Slew misses SS / TT / FF                    394 / 217 /     238 / 71 / 93
                                            273
Load misses                                 1               3
==========================================  ==============  ==============

The worst setup paths start at the accumulator SRAMs' read data (into the
read window, -153.9 ps, and the accumulator's carry and partial registers,
about -95 ps), whose timing view is typical only, so these figures are
estimates, and the loop's queue pick into ``ramp_data`` misses by 86.7 ps.
The loop's S0 and S1 rings, which decided the fourth timing round, are not
among the failing paths. The worst hold misses are scan links from the
loop's held S1 words into its S0 pieces (TT and FF) and from a lane's ramp
data into the loop's queue (SS). The worst slew is 556.5 ps at ``u_accum.u_burst_gate``'s enable.

The project's own measurements on the same database
(``make measure-clocks measure-slvt MEASURE_DIR=build/measure21
TOP_RESULTS=build/top21/ral_top/results``): core_clk insertion 655.1 ps and
skew 132.9 ps at SS (limits 600 and 100 ps), 435.0 ps and 117.3 ps at FF,
the latest sink ``u_track.s0_low_late[0][31]`` and the earliest
``u_track.held_s1_i_n[0][20]``. Run 18 had 619.5 ps and 100.1 ps with one
gate branch from the port buffer. The tree stage had balanced the band to
565.4 ps within 23.1 ps on estimates, so the routed tree is slower and
wider than estimated, as run 20's global-route estimates had suggested.
SLVT is 5.84% of the top's cells (4,183).

Where the tree moved
====================

The clock arrival at every buffer and gate of core_clk's tree was read at
the slow corner twice, on the tree stage's database with its estimates
(``set_wire_rc -clock -layer M5``) and on the routed database with its
SPEF, and compared branch by branch:

==============================================  ==========  ==========
Point (latest register below it, SS)            Tree stage  Routed
==============================================  ==========  ==========
``clock_trunk_pair1`` (west), output            281.5       299.2
``clock_trunk_pair3`` (east), output            276.3       269.3
lane 2's ``core_clk`` pin                       321.2       344.7
lane 7's ``core_clk`` pin                       314.2       308.5
loop's S0 gate (1,268 registers)                580.5       655.1
accumulator burst gate (784)                    554.9       610.8
loop's queue entry 1 gate (768)                 559.6       611.9
band root 1, ungated (2,428)                    577.4       612.4
loop's held S1 gate (576, east)                 593.4       592.9
==============================================  ==========  ==========

The trunk's west half came out 10 to 24 ps later than estimated and its
east half 6 to 17 ps earlier. The gates below ``clock_gate_root0`` (west)
grew most, 32 to 75 ps at their latest registers. Their stages with long
wires grew the most: from ``clkbuf_2_3_0_clock_gate_root0_out``, a BUFx8
with nine loads and a 62 ps output slew, to the S0 gate's delay cell about
114 um away, the stage went from 60 to 80 ps, and the S0 leaf stages from
about 73 to 102 ps. That net's extraction holds 27.2 fF and 3.9 kOhm. The
gates below ``clock_gate_root1`` (east) came out 8 to 19 ps earlier. Lane
2's latest flop stands at 344.7 + 260.4 = 605.1 ps, so the insertion limit
is missed on the lanes too, by the trunk's west half alone.

Flat timing across both levels (``make measure-flat`` with the same
folders, lane run 12's ECO netlist and SPEF): func setup -153.9 ps at the
slow corner, as sign-off's, and +150.6 ps at the fast one; func hold
-51.8 ps at slow (into ``u_dfe_pipe.west_stage[208]``) and -57.0 ps at
fast; shift hold -60.3 ps at slow (setup +526.7 ps), and -39.5 ps at fast
(setup +669.4 ps), each worst into ``u_dfe_pipe.west_stage[208]``.

The scan shift (``make scan-shift-ral_top BUILD=build/top21``, 74 minutes)
passed all 79 chains with no mismatch on the routed netlists: the top's 15
(one of 85 hclk flops, 14 of 1,184 or 1,185 core_clk flops) and the lanes'
64 through the final lane netlist.

Whole sign-off
==============

``signoff run`` of every check on run 21, from main at ``d449f93``::

   signoff run signoff/ral_top.toml -D results=build/top21/ral_top/results -j 6 --record \
     --out build/signoff/ral_top21_full

It took about 2 h 50 min at six jobs beside the ECO session and route, DRC
10,107 s of it. The result line::

   SIGNOFF FAIL ral_top (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============  ========================================================
Check           Result
==============  ========================================================
slack           open: setup -153.9 ps at SS in func (427 endpoints),
                shift setup met; hold -24.1 / -34.3 / -57.0 ps at SS /
                TT / FF (36 / 138 / 305 endpoints), the same in both
                modes
electrical      open: 238 / 71 / 93 slew misses at SS / TT / FF, three
                drivers over their load limit at every corner
clocks          open: 3 of 666 port registers over the port skew at every
                corner (worst ``u_track.part_value[233]``, 63.6 ps at
                SS), 9 clock pins over 60 ps at TT in both modes
levels          fail: the lane's sign-off report under
                ``build/signoff/ral_lane`` predates RTL files that the
                top's RTL changes touched since, so it counts as stale
drc             pass: 345 of 1,725 windows sampled; 127,928 markers in 17
                rules that stock blocks break too are not judged
ir              pass: 0.78% on VDD and 0.85% on VSS, static, with ideal
                supplies at the 68 and 69 M7 pin shapes
power           pass: 198.75 mW at TT on the workload, each lane counted
                with its own run's 16.25 mW
others          pass: lock, design, size, bench, structure, placement,
                grid, crossings, coverage, equiv, parasitics, corners,
                macros, gatesim, lvs, exceptions, constrained, sdc,
                routing, rtl, mutants, goals
==============  ========================================================

The figures went to ``runs/signoff.csv``. The lane's own sign-off was then
run again on the final lane at main's ``41a4f2d`` (``signoff run
signoff/ral_lane.toml -D results=build/lane_eco/ral_lane/results -j 4
--record``): SIGNOFF PASS, 26 checks, with its bench figures rewritten in
``runs/signoff.csv``. With it, ``--only levels`` on run 21
(``build/signoff/ral_top21_levels``) passes.

.. _top_rtl_timing4_n16.rst: top_rtl_timing4_n16.rst
.. _top_route20_n16.rst: top_route20_n16.rst
