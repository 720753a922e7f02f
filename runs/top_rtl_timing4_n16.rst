===================================================
Top RTL timing, fourth round: loop sums and operand
===================================================

Top run 20b took the RTL of ``f4307c4`` on run 19's placement through the
clock tree with the flow's full setup repair. Timed after the stage
(``4_cts.odb``, propagated clocks, clock wires at M5's resistance,
placement parasitics, slow corner, 5% derate), its worst paths were all in
``top_track``, with WNS -62.3 ps and TNS -0.63 ns:

==================================================  ==========  =========
Family                                              Worst (ps)  Endpoints
==================================================  ==========  =========
``s0_low_front`` -> ``s0_low_back``                 -62.3       1
``s0_low_front`` -> ``s1_back``                     -61.2       2
``s0_low_front`` -> ``s1_back_carry``               -55.6       1
``s0_low_front`` -> ``s0_carry``                    -54.1       1
``issue_held`` -> ``operand``                       -47.9       2
==================================================  ==========  =========

The low S0 half was a ripple of 16 MAJ cells at about 29 ps each, and a
lane's S0 registers sat far enough apart for two wires of 103 and 88 ps in
the chain::

   2   25.4   25.8   28.5  758.6 v place18831/Y (BUFx6f_ASAP7_75t_SL)
   2    1.6   22.1  103.3  861.9 v _83003_/Y (MAJx2_ASAP7_75t_SL)
   ...
   2   20.2   63.7   49.6 1194.6 v _83013_/Y (MAJx3_ASAP7_75t_SL)
   2    3.2   27.7   88.2 1282.8 v _83014_/Y (MAJx2_ASAP7_75t_SL)

The paths into S1 started on the S0 registers' gated branch of the tree
(leaf at 536.8 ps) and ended on a band branch (482.2 ps), which share only
the port buffer, and carried four hold buffers (``hold31121`` to
``hold29594``, about 140 ps) that hold repair had put on the short bits of
the same nets. The operand add ran the three kept group carries of an S1
word through all 38 bits, about 20 cells deep. Routing costs these paths
about 20 ps, so we aimed at +30 ps after the tree.

Changes
=======

Only ``top_track`` changed, in two commits.

``4669afa``: the S0 ring in three 12-bit pieces, each adding a part a cycle
after the piece below with its carry. S1 reads a copy of the running sum
on its own clock, loaded as the top piece adds, so no S0 register drives
the S1 adders. The held set runs the kept S1 carries through the groups as
it takes a word and stores the carry into each group (up to two), so the
loop's operand adds a carry to each group on its own and no carry crosses
a group boundary.

``1c99bd6``: after the first placement through the tree (run 1 below) the
12-bit pieces were mapped to MAJ cells of the regular threshold voltage at
about 50 ps a stage, which the repair left alone because they met, and the
low piece kept only +4.7 ps. The ring is now four 9-bit pieces, the lowest
piece's sum is kept a cycle longer for the copy, and the S1 groups are 8
bits instead of 10. The S0 clock gate's enable comes from a register loaded
a cycle ahead, all but the accumulator's valid, because in run 1 the reset's
fanout and the OR of all the enable's terms missed the gate's setup
(``track_rst`` to ``u_s0_gate``, -29.1 ps).

Cycle behaviour
===============

The held set still takes the S0 words in the ``sums_done`` cycle, and the
loop issues and writes in the same cycles as before. S1 now adds each part
four cycles after the lowest S0 piece took it (two before), so the held set
takes -S1.i one cycle and -S1.q two cycles after ``sums_done``, on two
clock gates. The loop reads lane 0's -S1.i two cycles after it is taken.
The unit bench (``tests/unit/top_ctrl/run.sh``) prints the same write
cycles at both commits as at ``f4307c4`` (164 to 166 cycles after the
block start in ``track_spacing``), so the specification's ramp update
schedule and the bench's checks of it are unchanged. No port or register
outcome changed.

Results
=======

Both runs are ``make -o lane-abstract BUILD=build/top NUM_CORES=4
ral_top-cts`` from synthesis, with the floorplan and flow scripts of
``f4307c4`` (run 20b's) and lane run 12's abstract, each placed anew and
timed after the stage as run 20b was. The figures rest on the lane's
abstract and the SRAMs' typical-only views, so they are estimates, and
they are what the flow's setup repair left: a path that failed before the
repair ends near 0 ps.

==================================================  ===========  ===========  ===========
Family or figure (ps unless stated)                 Run 20b      Run 1        Run 2
==================================================  ===========  ===========  ===========
Commit                                              ``f4307c4``  ``4669afa``  ``1c99bd6``
WNS after the tree                                  -62.3        -35.9        -0.6
TNS after the tree                                  -628.5       -874.4       -0.9
S0 ring, front to back                              -62.3        +4.7         +84.6
S0 ring to its carry                                -54.1        +5.1         +99.1
S0 part register to the ring                        \-           +9.4         +100.2
S0 registers or copy to ``s1_back``                 -61.2        +0.6         +19.0
S0 registers or copy to ``s1_back_carry``           -55.6        +12.2        +10.8
Weights to ``s1_back``                              \-           +11.1        +13.1
``issue_held`` to ``operand``                       -47.9        +148.5       +237.8
``operand`` to ``product_sum``                      \-           -0.3         -0.6
S0 clock gate enable                                \-           -29.1        +190.8
Release hop (``sts_marker`` to ``frm_hop_pos``)     \-           -35.9        +10.8
Hold buffers (``RSZ-0032``)                         \-           5,496        5,884
Synthesized cells                                   \-           55,761       55,250
Cell area (um2, synthesis)                          \-           13,370       13,363
Flops (synthesis)                                   \-           16,428       16,673
Largest scan chain (flops)                          \-           1,167        1,185
==================================================  ===========  ===========  ===========

A dash is a figure that run 20b's report does not give. For run 20b the
loop rows are its failing families; for runs 1 and 2 they are the worst
path into the registers named. Run 2's only failing family is the
multiplier's reduction (``operand`` to ``product_sum``, 14 endpoints at
-0.6 ps or better), which this round did not change; its operand fans out
to nine rows and crosses a 156 ps wire in run 1. The release hop moves by
about 45 ps between placements of the same lane views. Run 2's setup
repair started from -185.5 ps on 566 endpoints and ended with one::

   final |      18 |     737 |       37 |      0 |     7 |    +0.0% |   -0.084 |   -57957.5 |       -0.1 |      1 | ...multiple_im\[97\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 5884 hold buffers.

Checks
======

* ``signoff run signoff/ral_top.toml --only lock,design,bench -j 4 --out
  build/signoff/rtl4_bench`` (``4669afa``) and ``--out
  build/signoff/rtl4_bench2`` (``1c99bd6``): lock, design and bench pass,
  24 of 24 bench items, transform interval 2.2884 cycles. Again with
  ``--out build/signoff/rtl4_bench_final`` after the comments of this
  record's commit: the same.
* ``tests/unit/top_ctrl/run.sh`` passes at both commits.
* ``signoff run signoff/ral_top.toml --only coverage,mutants -j 4 --out
  build/signoff/rtl4_covmut`` (``4669afa``): coverage 99.18% of lines and
  98.79% of branches, mutants 26 of 30 and 18 of 20 control mutants, with
  the six survivors of the third round. ``--out build/signoff/rtl4_covmut2``
  on ``1c99bd6``: coverage 99.18% and 98.78%, mutants 26 of 30 and 18 of
  20 with the same six survivors. No mutant was drawn in the logic of this
  round.
* ``signoff run signoff/ral_top.toml --early
  build/top/ral_top/results/1_2_yosys.v -j 4 --out
  build/signoff/rtl4_early`` and ``rtl4_early2`` on each commit's
  synthesized netlist: lock, exceptions, constrained and sdc pass (SIGNOFF
  PARTIAL, placement not applicable to a netlist).

Not checked
===========

* Nothing was routed. Run 2 misses the +30 ps aim on the S1 adders (+10.8
  to +19.0 ps from the copy and the weights), and the multiplier's
  reduction fails by 0.6 ps. On the worst S1 path the copy's leaf is
  87 ps later than the S1 register's (575.1 against 488.3 ps, 15.1 ps
  given back), although both hang on the band's plain branches. How much
  of each figure came from the repair, and so how much margin the RTL
  gives alone, was not measured.
* Hold was read only as the flow's count of hold buffers.
* A held S1 group that takes two carries (its own and one from the group
  below) was checked on a scratch model of the carry logic (300,000
  random words, biased to full groups), not by a bench run known to reach
  it.
* N = 32 and 64 were not built. There the pieces are 10 bits and the top
  piece 7 or 8 bits. In a copy of the RTL and the unit bench with
  ``BLOCK_POINTS`` = 32, the unit bench printed the same lines at
  ``f4307c4`` and ``1c99bd6``, with the known misses of that length
  (updates finished after the ramp entry of block b + 2) at both.
* The largest scan chain is 1,185 flops against the limit of 1,200.
