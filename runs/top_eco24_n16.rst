============================================================
Fourth top ECO, clock step off, on ECO 22's final database
============================================================

The third top ECO (`top_eco23_n16.rst`_) met setup but lost hold, since
its clock step misread its own edits. This one runs the same stage on the
same database (``build/top_vt22``) with the clock step off, so that the
hold steps and the sizing steps work against the routed clock tree as it
is::

   make ral_top-eco BUILD=build/top_vt22 TOP_ECO=build/top_eco24 TOP_ECO_SETTINGS="CLOCK_MOVE=0 CLOCK_LATEST=100000" \
     LANE_ROUTED_VIEWS=build/top21/ral_lane/views LANE_ABSTRACT=build/top21/ral_lane/abstract NUM_CORES=8
   make ral_top-vt BUILD=build/top_eco24 TOP_VT=build/top_vt24 LANE_ROUTED_VIEWS=build/top21/ral_lane/views \
     LANE_ABSTRACT=build/top21/ral_lane/abstract NUM_CORES=8
   signoff run signoff/ral_top.toml -D results=build/top_vt24/ral_top/results \
     --only corners,parasitics,slack,electrical,placement,routing,lvs -j 8 --out build/signoff/ral_top_vt24

The script was that of ``acfaa49`` (its first start had stopped, see the
third ECO's record). From ``build/top_eco24/ral_top/logs/eco_top.log``::

   [INFO FLW-0123] 0 delay cells removed and 0 clock buffers upsized.
   [INFO FLW-0097] 28 buffers resized for hold.
   [INFO FLW-0135] 4 drivers resized for slew.
   Setup round 1: 18 endpoints under 5 ps.  23 cells resized.
   [INFO FLW-0096] 21 cells inserted, 55 resized, 160 nets changed, 0 endpoints left.
   After, slow: 0 slew misses (worst 0.0 ps), 0 load misses (worst 0.00 fF), 0 hold misses (worst 0.0 ps), setup -7.0 ps
   After, fast: 6 slew misses (worst -4.2 ps), 0 load misses (worst 0.00 fF), 0 hold misses (worst 0.0 ps), setup 175.3 ps

The route took 62.7 minutes at eight threads for 160 nets (679, 73, 33,
7, 1, 1 and 0 violations), with no DRT-1231. The threshold-voltage pass
then read setup -8.6 ps at slow on 7 endpoints and hold +4.7 ps at fast
and +5.1 ps at slow, and swapped nothing.

==========================================  ==================  ==================
Figure (sign-off, extracted)                ECO 22's final      ECO 24 + VT
                                            database
==========================================  ==================  ==================
Setup, func, SS (ps)                        -29.6 (13)          -8.6 (7, TNS
                                                                -0.044 ns)
Hold SS / TT / FF (ps)                      -3.3 / -22.6        met in both modes
                                            / -31.4             at every corner
                                                                (worst +1.6)
Slew misses SS / TT / FF                    11 / 1 / 6          0 / 0 / 0
Load misses SS / TT / FF                    1 / 1 / 1           1 / 1 / 1
==========================================  ==================  ==================

Placement, parasitics, corners, routing (0 violations, 945,760 um of
wire) and LVS pass; the worst hold slack is +1.6 ps. Electrical fails, not
only open, because the pending slew row has nothing under it on this
database. The setup misses are all in the FFT butterfly
``g_pair[1].u_bf2i`` (``late_im[2]`` to ``out_im``), launched from band
root 1 and captured under band root 2. The load miss is the same driver
(``_66784_/Y``). The clock tree is ECO 22's, untouched (the clocks check
and the clock measurements were not run on it).

Not done: the whole sign-off, the scan shift and the measurements on this
database; it is not the top's final database yet. If those pass as the
slack and electrical checks did, it becomes the final one, and
``make ral_top-final`` needs this ECO and its threshold-voltage pass as
its fourth and fifth steps.

.. _top_eco23_n16.rst: top_eco23_n16.rst

Threshold-voltage pass with flops
=================================

The seven endpoints that the fourth ECO left under setup all start at one
flop, ``g_pair[1].u_bf2i.late_im[2]``, an SDFHx1 of the L flavour, clocked
at 587.0 ps under band root 1 and captured at 487.3 ps under band root 2.
A probe on the database with its own extraction read the worst of them at
-8.6 ps with the flop as it was, +8.4 ps with the same flop in SL and +16.2
ps as an SDFHx4 in SL. ``flow/scripts/eco_vt.tcl`` may now swap flops too
(``VT_FLOPS=1``, ``21d0564``): a flop that launches a failing setup path
goes to SL where the hold slack through its output at the fast corner
keeps the guard and its own data pin keeps its hold and setup. The pass on
this ECO's routes (the fifth step of ``make ral_top-final``)::

   make ral_top-vt BUILD=build/top_eco24 TOP_VT=build/top_vt25 TOP_VT_SETTINGS="VT_FLOPS=1" \
     LANE_ROUTED_VIEWS=build/top21/ral_lane/views LANE_ABSTRACT=build/top21/ral_lane/abstract NUM_CORES=4

From ``build/top_vt25/ral_top/logs/eco_vt.log`` (3 minutes)::

   Before: setup -8.6 ps at slow (7 endpoints, TNS -0.04 ns), hold 4.7 ps at fast (0 endpoints), hold 5.1 ps at slow
   Setup pass 1, 1 cells to SL on 9 endpoints: setup 5.4 ps at slow (0 endpoints, TNS 0.00 ns), hold 4.7 ps at fast (0 endpoints), hold 5.1 ps at slow
   Logic and sequential cells by flavour after the swaps: SL 5972 R 37624 L 28171; 1 swaps

The one swap is that flop (SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL).
Sign-off's slack, electrical, parasitics and corners checks on it, from
main at ``21d0564`` (``build/signoff/ral_top_vt25``)::

   signoff run signoff/ral_top.toml -D results=build/top_vt25/ral_top/results \
     --only corners,parasitics,slack,electrical -j 4 --out build/signoff/ral_top_vt25

Slack passes in both modes at every corner (setup +5.4 ps, hold +1.6 ps);
its only failing item was the pending slack row, which then had nothing
under it and was taken out (``91a24ff``). Electrical is open on the one
load miss (``_66784_/Y``, 23.30 / 23.34 / 23.42 fF at SS / TT / FF against
23.04 fF); corners and parasitics pass.

Whole sign-off, scan shift and measurements: the final top database
====================================================================

This database (``build/top_vt25``) is the top's final one: ``make
ral_top-final`` makes it in five steps, the last two being this ECO with
``CLOCK_MOVE=0 CLOCK_LATEST=100000 LOAD_SIZING=0`` and the
threshold-voltage pass with ``VT_FLOPS=1`` (``6c4f646``, ``21d0564``).
Every check of sign-off, from main at ``91a24ff`` (2.3 hours at six
jobs, beside other runs; DRC 8,278 s of it)::

   signoff run signoff/ral_top.toml -D results=build/top_vt25/ral_top/results -j 6 --record \
     --out build/signoff/ral_top_vt25_full

(A first start at ``21d0564`` was stopped after 25 minutes: the pending
list still held the slack row, which then had nothing under it.) The
result line::

   SIGNOFF OPEN ral_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack (setup +5.4 ps, hold +1.6 ps, both modes, every corner), DRC (0
violations on the deck's 345 windows of 1,725), LVS, IR drop (0.795% VDD,
0.864% VSS, both worst at ``clock_sram3``), power (197.9 mW at TT on the
workload run), routing (945,760 um of wire, 0 violations), equivalence,
the RTL check, gate-level simulation, coverage (99.18% of lines, 98.78% of
branches), mutants (26 of 30, 18 of 20 in control), structure, crossings,
size, the SDC checks, parasitics, corners and levels pass. Electrical is
open on ``_66784_/Y`` (23.3 / 23.34 / 23.42 fF at SS / TT / FF against
23.04 fF) and clocks on ``u_track.part_value[233]``'s port skew (45.6 ps
against 44.4 ps, SS, func) and 9 clock pins over the 60 ps clock slew at
TT (worst 88.3 ps at ``u_track.part_value[38]``), the items of ECO 22's
database, all on the pending list. ``record`` wrote the run's 16 figures
to ``runs/signoff.csv``.

``make scan-shift-ral_top BUILD=build/top_vt25 LANE_ECO=build/lane_eco
TOP_FINAL=build/top_vt25/ral_top/results`` at ``21d0564``: 79 of 79 chains
with no mismatch (the top's 15, the lanes' 64), 51 minutes.

``make -k measure-slvt measure-clocks measure-flat MEASURE_DIR=build/measure_vt25``
at ``21d0564``: SLVT share 8.32% of the top's cells (5,972 of 71,776) and
9.10% of the lane's; flat timing and the clock figures of that run are in
`top_flat_clocks_n16.rst`_, which also gives the flat clock measurement
that replaced the one of that run.

.. _top_flat_clocks_n16.rst: top_flat_clocks_n16.rst
