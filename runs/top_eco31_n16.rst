==================================================================
Top ECO 31: the alignment buffer's start flags, a functional ECO
==================================================================

Why
===

The unit bench of the alignment buffer against BULK_DELAY changes
(``tests/unit/top/tb_align_bulk.sv``, case ``decrease_next``) failed on
the frozen RTL: with BULK_DELAY lowered from 100 to 50 one cycle before a
block start is decided, the block started at write count 308 on a window
that ends at 358, so it would read 50 samples that the main stream had not
written. The start flag was registered in the cycle in which the new delay
arrived, judged on the old window end, while the start two cycles later
took the new one. The RTL change (``52e78d7``) also holds both start flags
low in that cycle; the bench then passes all four cases (the start waits
for the stream to reach 358). This is the third RTL change after the
freeze, with the failing bench as its reason.

The change as an ECO
====================

The routed final database (``build/top_vt30``, ECO 30 with its
threshold-voltage pass) was changed by two cells rather than rebuilt,
since the top's final database comes from run 21 through seven ECO steps
whose settings name its clock buffers. In the synthesized top, each flag's
next state is an AND3 of not-reset, bounds_stale's QN and the lead
comparison, and bounds_stale's next state is not-reset and (W0 capture or
a changed BULK_DELAY). Since the reset term is in both,
``flow/scripts/eco_align_ready.tcl`` moves the AND3's input from
bounds_stale's QN to an AND2 of that QN and an inverter on bounds_stale's
D net. The lead input carries window_ready_lane's critical path (+7.7 ps
of setup at the slow corner on the final database, read in OpenROAD with
its SPEF), so it was left alone; a first version with an AND2 in front of
the flag's D pin was stopped before its route for that reason. The step
stops unless it finds the earlier AND3 structure. Commands (from the
branch of the change)::

   make ral_top-synth BUILD=build/fix_synth NUM_CORES=2
   make -o build/fix_synth/ral_top/results/1_2_yosys.v ral_top-eco-function BUILD=build/top_vt30 TOP_ECO=build/top_eco31 \
     TOP_RESYNTH=build/fix_synth LANE_ROUTED_VIEWS=build/top21/ral_lane/views LANE_ABSTRACT=build/top21/ral_lane/abstract NUM_CORES=7

From ``build/top_eco31/ral_top/logs/eco_align_ready.log``::

   [INFO FLW-0115] window_ready_lane: D from _89414_ (AND3x1_ASAP7_75t_R), inputs net22542 _02513_ _47448_.
   [INFO FLW-0115] window_ready_free: D from _89429_ (AND3x1_ASAP7_75t_R), inputs net22542 _02513_ _47462_.
   [INFO FLW-0116] window_ready_lane: _89414_/B now from eco_align_bounds_quiet_net (bounds_stale's QN and not its next state).
   [INFO FLW-0116] window_ready_free: _89429_/B now from eco_align_bounds_quiet_net (bounds_stale's QN and not its next state).
   [INFO FLW-0117] eco_align_bounds_change_n at 252.666 172.53 um.
   [INFO FLW-0117] eco_align_bounds_quiet at 252.882 172.53 um.

Route and finish
================

Seven threads, beside the lane's sign-off run: 4 changed nets without
wires; the router's iterations left 5, 5, 5, 5 and 0 violations, and the
detailed route took 77.4 minutes. The flow's final report and GDS steps
followed (``6_report``, ``6_1_merge``).

The synthesized reference
=========================

The first reference was a new synthesis of the changed RTL with the
present flow (``build/fix_synth``, 55,682 cells against 55,238 in run 21's
synthesis). Sign-off's equivalence check failed against it in the whole
run below: it named ``u_datapath.u_combiner.g_r_buffer[2].line`` as 16
words of 36 bits where run 21's synthesis, on which the layout rests, had
named the same 576 flops as two halves of 288, so 72 registers paired by
name had different next states and 36 had no partner. The other buffers
(``g_r_buffer[0]`` and ``[1]``) are named alike in both. The reference is
now run 21's synthesized netlist with the same two-cell change, made by
``scripts/eco_align_ready_netlist.py`` (it stops, as it must, on a netlist
that has the change already and on the new synthesis, whose flags have
another structure). The RTL check compares the layout's netlist with the
changed RTL directly.

Sign-off
========

From the branch of the change (``3a628b7``), eight jobs, with the first
reference (the new synthesis) in ``1_2_yosys.v``::

   signoff run signoff/ral_lane.toml -D results=build/lane_eco/ral_lane/results -j 4 --record --out build/signoff/ral_lane
   signoff run signoff/ral_top.toml -D results=build/top_eco31/ral_top/results -j 8 --record --out build/signoff/ral_top_eco31_full

The lane's whole run (its bench and gate-level runs use the top's RTL):
SIGNOFF PASS, 26 checks, figures as recorded before. The top's, 96
minutes, DRC 5,679 s of it::

   SIGNOFF FAIL ral_top (not signed off): 28 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=55682 ... cell_area_um2=12180 wire_length_um=9.4581e+05 power_mw=197.97 period_ns=0.8889
            setup_slack_ns=0.005334 hold_slack_ns=0.002533 timed_endpoints=71446 exceptions=16 excepted_endpoints=350

===============================  ===============================================
Check                            Result
===============================  ===============================================
slack                            setup +5.3 ps (func, SS); hold +4.8 / +4.5 /
                                 +2.5 ps at SS / TT / FF, in both modes
clocks                           port skew 34.3 ps (limit 44.4), clock slew
                                 57.6 ps at TT (limit 60)
electrical                       0 pins over; worst slew 304.2 ps (limit 320)
ir                               0.80% VDD, 0.87% VSS (limit 2%)
power                            198 mW, workload at TT
drc                              258 rules on 345 of 1,725 windows, no marker
                                 judged
routing, lvs                     0 violations, 0 opens; GDS matches the database
rtl                              17,023 of 17,023 registers' next states equal
                                 to the changed RTL
equiv                            FAIL: 72 of 16,683 registers' next states
                                 differ from the new synthesis, 36 without
                                 partner (``g_r_buffer[2].line``)
coverage, mutants                99.18% / 98.78%; 26 of 30, 18 of 20
levels                           the lane's run says PASS
===============================  ===============================================

With run 21's synthesis and the same two cells as the reference
(``build/top_eco31_ref``, the other files linked to ECO 31's)::

   signoff run signoff/ral_top.toml -D results=build/top_eco31_ref/ral_top/results --only equiv,size -j 4 --out build/signoff/ral_top_eco31_equiv
   PASS  equiv        6 of 6 items passed, 45 s
   SIGNOFF PARTIAL ral_top (not signed off): 2 passed; not run: ...

That reference is now ECO 31's ``1_2_yosys.v``. A whole run with it, from
``6f6b3b7`` with twelve jobs (``build/signoff/ral_top_eco31_full2``, DRC
4450 s)::

   SIGNOFF PASS ral_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Measurements
============

From the branch of the change (``3a628b7``)::

   make measure TOP_RESULTS=build/top_eco31/ral_top/results MEASURE_DIR=build/measure_eco31 MEASURE_THREADS=3
   make scan-shift-ral_top TOP_FINAL=build/top_eco31/ral_top/results LANE_FINAL=build/lane_eco/ral_lane/results

Every measurement passes and reads as on ECO 30's database: core_clk
flat 587.9 ps deep with 85.6 ps of skew at SS (384.2 ps and 75.7 ps at
FF); flat timing setup / hold +5.3 / +4.8 ps (func, SS), +168.5 / +2.5 ps
(func, FF), +526.8 / +8.0 ps (shift, SS) and +669.4 / +4.6 ps (shift, FF),
with no partly annotated driver; SLVT share 8.31% (5,977 of 71,914 cells;
lane 9.10%); lane utilization 58.06%; Gray pointers 103.1 ps / 21.8 ps and
100.5 ps / 10.2 ps; the four-state check 0 unknown in 2,000 samples on the
changed RTL; the scan shift 79 of 79 chains with no mismatch
(``build/scan_shift/ral_top/scan_shift.log``).

Runs that stopped
=================

- A whole sign-off run on ECO 30's database (``build/signoff/ral_top_vt30_full``,
  from ``a7c97f6``, eight jobs), this ECO's first route (the first
  version, with an AND2 in front of each flag's D pin), a run of the
  lane's sign-off and a ``make signoff`` from a clean clone all stopped
  when the build disk filled: the sign-off run's sdc, exceptions,
  constrained, clocks and rtl checks ended in ERROR after 47 minutes, by
  which time 18 checks had passed (slack, lvs, ir, power, gatesim,
  mutants, equiv and coverage among them). Old scratch databases and
  sign-off folders were removed. The first version was started again and
  stopped by hand before its route, once its effect on the flag's critical
  path was read; a second run of the lane's sign-off was stopped with it
  by mistake (it shared its process group) and started again.
