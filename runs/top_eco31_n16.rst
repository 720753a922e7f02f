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

The synthesized netlist of the changed RTL (``build/fix_synth``, 55,682
cells against 55,238 in run 21's synthesis, which was made with an earlier
flow) is the result's ``1_2_yosys.v``, so that sign-off's equivalence
check compares the changed layout with the changed RTL's synthesis.

ROUTE_AND_SIGNOFF

Runs that stopped
=================

- A whole sign-off run on ECO 30's database (``build/signoff/ral_top_vt30_full``,
  from ``a7c97f6``, eight jobs) and this ECO's first route stopped when the
  build disk filled (sdc, exceptions, constrained, clocks and rtl ended in
  ERROR after 47 minutes; 18 checks had passed, among them slack, lvs,
  ir, power, gatesim, mutants, equiv and coverage). Old scratch databases
  and sign-off folders were removed, and both were started again, the
  sign-off on this ECO's database instead.
