=========================================================
Top run 24: the top synthesized with named memory flops
=========================================================

Why
===

Run 23's final database failed sign-off's rtl check because synthesis
had widened the RTL's memories and named their flops after the widened
words (its record). From ``646e848`` the top's synthesis maps the RTL's
memories to flops named by word and bit before the coarse passes
(``flow/synth/memories.tcl``), and the loop's 17 constant carry flops that
synthesis removes are listed under ``[[retimed]]``. The RTL, the lane (run
13 with its slew ECO and views) and the floorplan are unchanged::

   make ral_top-place NUM_CORES=10
   make ral_top-cts NUM_CORES=10
   make ral_top-finish NUM_CORES=12
   make ral_top-vt TOP_VT=build/top_final/vt1 NUM_CORES=8
   make ral_top-final-eco NUM_CORES=12
   make ral_top-final-slew NUM_CORES=12
   make ral_top-final-slew NUM_CORES=12
   make ral_top-final-eco2 NUM_CORES=12
   make ral_top-final-eco3 NUM_CORES=12

The last three calls ran the slew step again with the net names of
``7050c3e`` (at ``6e9618a``), the second ECO and the third
threshold-voltage step (at ``d3a2cb2``) and the hold ECO (at
``cfd7ba5``), described below; ``make ral_top-final`` now runs them all.

Synthesis
=========

``signoff run --only rtl`` on the synthesized netlist (its
``1_synth.odb`` as the final database) before placement: 7 of 7 items
passed, with 9 of 54,100 compare points resting on the random runs
(two FFT twiddle registers that the proof did not settle and the seven
``u_track.operand`` bits that the listed carry flops feed). Without the
list, the same run failed on those seven bits alone. A first try that read
the RTL with ``--no-implicit-memories`` named the arrays' flops as flat
vectors, and the check paired 882 registers wrongly; it was dropped.

Synthesis gave 55,889 cells (13,393.7 um2), against run 23's 13,438.4 um2.

Tree and route
==============

The tree stage: lane insertion 172.2 ps from its views, target 502.6 ps,
188 delay buffers, every branch within 12.0 ps of the target. Setup after
the tree and its repair was -93.5 ps (32 endpoints, the FFT twiddle's
``multiple_im[98]``), against -9.9 ps in run 23 on nearly the same
netlist and floorplan; the twiddle's registers sit as in run 23 (10 to 90%
of them within x = 163 to 231 um), and the paths are 26 cells deep with
their launching and capturing registers on different band roots.
5,502 hold buffers.

Global route had no overflow (1,112,923 um). Detailed routing took 42
minutes at twelve threads, to 0 violations in 7 iterations (29,434 /
4,924 / 3,618 / 146 / 8 / 1 / 0).

The routed database
===================

The first threshold-voltage step read -103.9 ps of setup (339 endpoints)
and -42.3 ps of hold at the fast corner, and ended at -52.3 ps (19
endpoints, TNS -0.43 ns) with 1,910 swaps. The 19 endpoints were the
twiddle's multiplier and accumulator registers and seven accumulator
result registers. Their launching registers (the twiddle's ``z`` and
``im_re``) had 573 to 757 ps of setup at their own data pins, and the
capturing registers 150 to 617 ps on the paths they launch.

``make measure-clocks`` on that database (``build/measure_run24``), flat at
the slow corner with the 5% late derate: core_clk insertion 619.9 ps and
skew 167.5 ps, both missed; the latest registers are the combiner's
``r_buffer[0]`` lines. ``signoff run --only clocks,electrical`` on the
routed database (``build/signoff/routed24``): 113.4 ps of clock slew at TT
on 32 pins of the r_buffer trees (60 ps allowed), whose leaves had loads
55 to 95 um away, and ``u_track.part_value[69]`` 60.4 ps after the port
registers' mean (44.4 ps allowed), at the far end of the s0 tree's leaf 5;
195 signal pins over the slew limit, which the ECO's repair takes.

The final steps
===============

The ECO (``make ral_top-final-eco``) took those findings as settings: the
seven leaves give their far loads to a buffer of their own, the 69
``z`` and ``im_re`` registers take their clock one buffer earlier
(``CLOCK_PIN_EARLY``, new), and thirteen capturing registers get one or two
delay cells. A delay of 50 ps at the capturing registers alone would have
put them near 600 ps before the derate. On its estimates setup went from
-52.3 ps to -20.2 ps after the clock steps and to -17.1 ps after sizing;
hold met at both corners; it inserted 702 cells and resized 1,118. It left
one net over the slew limit: a residual-output select with 111 loads on
one BUFx24 (421.6 ps), for which the fifth step runs the lane's slew ECO.

The ECO's route stopped three times on a pin without an access point
(DRT-1231: ``u_track.g_queue.g_entry[0].entry_gain[231]/SE``,
``u_track.part_later[0][21]/SE``, ``u_accum.partial_n[1][28]/D``); each
time those nets lost their wires and it started again, and the fourth try
routed to 0 violations in 25 minutes. Its GDS step then stopped: the clock
settings, quoted lists, reached the flow's make through MAKEFLAGS ("No
rule to make target '40'"). ``70bf6d9`` clears them for that step, and the
GDS was written from the same routed database.

The second threshold-voltage step read the routed ECO at -38.5 ps of setup
(12 endpoints) and -26.3 ps of hold at the fast corner (23 endpoints),
where the ECO had read -17.1 ps and hold met on its estimates, and ended at
-22.2 ps with 122 swaps; no swap could take the hold misses. Read on that
database (``build/scratch/ends_vt2.log``): setup misses at the twiddle's
``acc_im[33]`` (-22.2 ps) and ``acc_im[34]`` (-20.1 ps), ``acc_re[31]``
(-2.2 ps) and ``multiple_re[97]`` (-1.6 ps); the hold misses are scan
links and data pins of the combiner's r_buffer lines (worst
``g_r_buffer[0].line[10][11]/SI``, -26.3 ps), whose leaves the ECO had
split. The estimates of the moved clock nets were wrong by up to 21 ps of
setup and 26 ps of hold on the routed result, in the same direction as
runs 22 and 23's tree estimates.

The first try of the fifth step stopped on a net named with brackets that
the database escapes (``u_datapath.u_combiner.y_im[33]``); the step now
looks the name up escaped too, and ran again.

Sign-off of the five-step database
==================================

The fifth step split three nets (the select net's 111 loads among three
buffers, 28.4 ps of slew at the worst load) and routed them clean in three
checks. ``signoff run signoff/ral_top.toml -D
results=build/top_final/slew/ral_top/results -j 10 --record --out
build/signoff/ral_top`` (45 minutes)::

   SIGNOFF FAIL ral_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical

=============  =============================================================
Check          Finding
=============  =============================================================
slack          setup -22.2 ps at SS (``re_im[0]`` to ``acc_im[33]``, 4
               endpoints); hold -26.3 ps at FF (22 endpoints) and -3.1 ps
               at TT, ``u_track.slot_sel[1]`` to the r_buffer lines' scan
               inputs
clocks         clock slew 102.7 ps at TT on 18 pins of the loop's held_s0
               tree (60 ps allowed); port skew passes
electrical     ``place18365/A`` 320.1 ps of slew at SS (320 allowed)
rtl, equiv,    the netlist written from the database could not be read:
structure,     the slew step named its buffer and the buffer's net
crossings,     ``eco_slew_place2701738065`` alike (``7050c3e`` names such
gatesim,       nets ``*_net``); parasitics reads that net without its
power, ir,     values
parasitics
=============  =============================================================

DRC (on 345 of 1,725 windows), LVS, routing, SDC, exceptions, constrained,
corners, macros, bench, coverage, mutants (26 of 30, 18 of 20), levels and
goals pass. The figures that ``--record`` wrote to ``signoff.csv`` were
not kept: that file stays with the last signed-off top database.

``make -k measure`` (``build/measure``): SLVT share 8.75%, the reset
four-state check 0 unknown in 2,000 samples; the flat clock and timing
measures failed on the same netlist (one driver with a partly annotated
net), and the scan shift could not compile it. The layout picture in the
README is this database's.

The second ECO round
====================

The slew step ran again with ``*_net`` names on the same second
threshold-voltage database. ``signoff run --only
rtl,equiv,structure,crossings`` and ``--only gatesim,power,ir,parasitics``
on its result (``build/signoff/ral_top_slew_net``, ``_net2``) passed every
item but the stale pending rows, which were then removed.

Read on that database with its own extraction
(``build/scratch/diag30.tcl``, ``diag_tt.tcl``): the 23 hold misses at FF
were all r_buffer scan links and data pins with 585 ps or more of setup at
the same pins; the 18 clock pins over 60 ps of slew at TT hung on five
nets whose loads sat 50 to 96 um from their driver (the S0 leaf 78 with
four loads 64 um west and eight 73 to 79 um east, the held leaves 2 and
35, and two long-wire buffers of the r_buffer[0] and [2] trees); the
setup misses at ``acc_im[33]`` and ``acc_im[34]`` came from five launching
registers (``re_im[0]``, ``re_im[1]``, ``ones_im[0]``, ``ones_im[1]``,
``im_re[0]``), while the two registers had 309 and 265 ps of setup on the
paths they launch, so their own clock was the place to act; an SL flop in
their place would have gained 4.3 ps.

The second ECO (``TOP_FINAL_ECO2_SETTINGS``): the five nets' far loads
move to buffers of their own, one a cluster (``CLOCK_SPLIT_CLUSTER``, new,
so that the S0 leaf's two groups got a buffer each), ``acc_im[33]`` and
``acc_im[34]`` take two delay cells and ``acc_re[31]`` one, and the hold
margin is 12 ps. On its estimates: setup -2.4 ps after the clock steps,
3.0 ps after sizing; hold met at both corners after three rounds (375, 21
and 4 endpoints under the margin); 405 cells inserted, 223 resized. Its
route took one try, 25.5 minutes, to 0 violations.

The third threshold-voltage step read the routed result at 4.0 ps of
setup and -20.2 ps of hold at FF on three endpoints, and ended at 5.1 ps
with 17 swaps. The three misses are the two ``g_r_buffer[0]`` registers
that the ECO moved to ``wire31548_far`` (``line[14][20]`` and
``line[12][20]``, scan link and data pin): their new clock came later on
the route than on the estimate, and they keep 689 ps of setup.
``signoff run --only slack,clocks,electrical`` on that database
(``build/signoff/ral_top_vt3``): clocks pass (clock slew 55.0 ps at TT,
port skew 33.6 ps against 44.4), electrical passes, and slack fails only
on those three hold endpoints (-20.2 ps at FF); setup passes at every
corner.

The hold ECO (``make ral_top-final-eco3``, the ECO with its clock steps
off and a 10 ps hold margin, on the extracted third step) inserted 14
cells and resized 66, with hold met at both corners and setup at 5.1 ps on
its own reading; its route took one try, 26 minutes, to 0 violations.

Sign-off of the final database
==============================

``signoff run signoff/ral_top.toml -D
results=build/top_final/eco3/ral_top/results -j 10 --record --out
build/signoff/ral_top`` from ``c091932`` (58 minutes, the DRC deck most of
it)::

   SIGNOFF PASS ral_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============  =============================================================
Check          Figure
=============  =============================================================
slack          setup +5.1 ps at SS (``u_bf2ii.line_re[3][0]`` to
               ``line_re[0][10]``), hold +8.6 ps at FF
               (``u_accum.p_n[144]`` to ``partial_n[6][0]``), +12.0 ps at
               TT; shift mode setup +575.0 ps
clocks         clock slew 55.0 ps at TT (60 allowed), core_clk port skew
               33.6 ps at SS (44.4 allowed)
electrical     every pin within its slew and load limits at every corner
ir             0.73% VDD, 0.69% VSS (2% allowed)
power          198.6 mW (TT, the workload run)
drc            the deck on 345 of the die's 1,725 windows, GDS and database
               alike
=============  =============================================================

LVS, routing, rtl (9 of 54,100 compare points on random runs, as in
synthesis), equivalence, structure, crossings, gate-level simulation,
coverage, mutants (26 of 30, 18 of 20), SDC, exceptions, constrained,
corners, parasitics, macros, placement, levels and goals pass.
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

``make scan-shift-ral_top`` on its netlist: 79 of 79 chains, no
mismatch. ``make -k measure`` (``build/measure``): SLVT 8.72% at the top;
flat timing passes in both modes at both corners (func setup 5.1 ps at SS,
hold 4.8 ps at FF); the four-state check reads 0 unknown in 2,000
samples; flat core_clk misses with 656.7 ps of insertion and 204.4 ps of
skew at SS with the 5% late derate (478.0 ps and 184.5 ps at FF), the
latest sinks being the two r_buffer[0] registers that the second ECO gave
``wire31548_far``. The layout picture in the README is this database's.

What is left
============

core_clk's insertion and skew (656.7 ps and 204.4 ps against 600 ps and
100 ps) need the trunk change named in run 23's record; the split of
``wire31548`` added a buffer stage in front of its two registers and made
them the latest sinks, 36.8 ps after the routed top's latest. The
settings of the final steps name this run's cells.

