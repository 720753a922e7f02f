==================================================
Top placement after the RTL rework, runs 10 to 13
==================================================

Run 9 missed setup by 707.5 ps with thousands of failing endpoints, and its
worst paths were RTL structure: the ripple drop counter behind
``resid_tready``, the one core reset flop that fed nearly every unit through
a 500 ps buffer tree, the release hop from lane 7 into the deskew counters,
chained subtractions in the alignment buffer, and full carry chains in the
combiner and the engine. We reworked the stream datapath, the deskew, the
engine and the reset distribution, and placed the top four times as the
work went on. The accumulators and the tracking loop were reworked
separately and are the same RTL in all four runs.

Every run is ``make ral_top-place BUILD=build/runN NUM_CORES=2`` on run
11's lane views (the lane's clock-tree database), synthesis included.
Timing is OpenSTA on ``3_place.odb`` at the slow corner with the flow's SDC,
placement parasitics and ideal clocks, as ``scripts/measure/timing_setup.tcl``
sets it up. Figures rest on the lane's abstract and the SRAMs' typical-only
views, so they are estimates.

Changes
=======

* Reset: the core synchronizer now drives only the stream handshakes and a
  kept flop for each unit (and one for each lane), so every unit gets its
  reset a cycle later from a flop of its own. The port handshakes still
  close at once (specification, Clocks and resets).
* Residual output: the drop is counted a cycle after the decision, which
  takes ``resid_tready`` through one gate.
* Deskew: only the release decision and the central register read the lane
  flags. The counters and the joined set keep the value of the cycle before
  and are brought up to date from the central register, and the reported
  hop position is picked one-hot.
* Alignment buffer: ``BULK_DELAY`` and the window bounds are registered,
  and the room and start flags are held low for the cycle after a bound can
  move backwards.
* Engine: at N = 16 each butterfly input and the twiddle products are
  registered, inside the padding of ``TOP_FFT_LATENCY`` (parameter
  ``RETIME`` of ``fft_pipeline``, off in the lane; a Yosys ``equiv_induct``
  of the lane's engine against the previous RTL proved all 7,071 compared
  signals equal).
* Combiner: the lane sum and D stay in carry-save form, and one stage adds
  the low and both high halves side by side.
* Late inputs (lane flags, ``main_tvalid``, ``resid_tready``): the terms
  from registers next to them are kept nets (run 12 on), because synthesis
  folds them in behind the late input otherwise.

Results
=======

==========  =======  ======  ========  ========  ========  ============
Run         Commit   Cells   WNS (ps)  TNS (ns)  Failing   Congestion
==========  =======  ======  ========  ========  ========  ============
9           6ab3415  61,798  -707.5    -1,587    \-        1.10
10          956d0c0  61,407  -488.6    -383.5    2,817     1.100
11          021e2d5  62,212  -603.9    -466.9    3,009     1.107
12          3f3bd59  61,883  -721.0    -602.8    3,218     1.089
13          fc62c38  62,475  -579.6    -400.1    2,345     1.121
==========  =======  ======  ========  ========  ========  ============

Cells are the synthesized count of the top's own logic, congestion the
weighted congestion at the end of global placement. The placed
standard-cell area, summed over every instance but the lanes and SRAMs, is
11,516, 11,626, 11,596 and 11,615 um2 for runs 10 to 13. Hold at the slow corner
is met in every run (+28.8, +40.9, +32.4 and +29.7 ps). The worst slack of
each run is ``u_accum.load_leak`` to ``u_accum.c_value``.

By the part of the design that the endpoint belongs to, as WNS in ps, TNS
in ns and failing endpoints:

=======================  ===================  ===================  ===================  ===================
Part                     Run 10               Run 11               Run 12               Run 13
=======================  ===================  ===================  ===================  ===================
deskew                   -413.7, -13.2, 82    -142.5, -3.1, 52     -138.7, -2.6, 41     -146.5, -2.3, 40
engine                   -120.7, -10.8, 339   -144.0, -25.4, 513   -182.0, -44.7, 609   -34.8, -1.4, 130
rest of datapath, band   -239.2, -14.0, 84    -105.3, -1.7, 111    -62.4, -1.1, 37      -42.1, -0.3, 11
DFE registers            -209.1, -43.6, 497   -158.0, -45.0, 510   -153.3, -39.5, 510   -176.8, -43.0, 490
accumulators, loop       -488.6, -302.0,      -603.9, -391.8,      -721.0, -514.9,      -579.6, -353.1,
                         1,815                1,823                2,021                1,674
=======================  ===================  ===================  ===================  ===================

The reset tree, the drop counter, the alignment buffer's subtractions and
the combiner's carry chains are gone from the failing families. What is
left in this part of the design has three causes.

Synthesis maps adders as carry ripples
======================================

ABC maps against ``ABC_CLOCK_PERIOD_IN_PS`` = 888.9, the whole period, and
without the flops' clock-to-output and setup, the 5% derate, the
uncertainty or any wire. It meets that target on its own estimate and then
recovers area, so an 18-bit add becomes a ripple of ``MAJx2`` cells at
about 50 ps a bit, and each stage lands near the period whatever its
width. Path from run 10, before the combiner's last stage changed::

   high_re[0]/QN      61.5
   6 x MAJx2_ASAP7   394.8
   ...
   r_re[8]/D        1060.6   slack -239.2

The engine's RTL is the same in runs 10 to 13, and its worst slack moved
between -35 and -182 ps with the other logic around it. A synthesis of the
RTL of commit ``60f7605`` with ``ABC_CLOCK_PERIOD_IN_PS=600`` on the command
line (not committed) gave 62,196 cells against 61,524 at 888.9, and
on the netlist alone (no wires) a worst slack of -59 ps against -158 ps and
a TNS of -10.7 ns against -54.1 ns, with the engine's worst at -32 ps. The
flow's target is a setting of both levels, so it is left to the flow.

The release hop from lane 7
===========================

The lane view gives ``sts_marker`` 194 to 202 ps from the lane's clock pin,
and the flag needs about 190 ps of buffers to cross to the centre, so the
deskew logic gets about 300 ps. The central register is the one the
architecture fixes, so the hop stays at one cycle each way. In run 13 the
flags from lane 7 miss by 146.5 ps at ``frm_hop_pos``, 137.6 ps at
``frm_release`` and 56.9 ps at ``frm_drop``.

The DFE input stage
===================

``dfe_in`` arrives at 548 ps (400 ps of input delay and the port) and
reaches the west stage through four to five buffers (run 10)::

   dfe_in[255] (in)                  548.0
   wire6161/Y (BUFx12f_ASAP7_75t_R)  630.4
   place31254/Y (BUFx10_ASAP7_75t_L) 732.3
   place31253/Y (BUFx10_ASAP7_75t_L) 885.1
   place31252/Y (BUFx6f_ASAP7_75t_L) 918.1
   place31251/Y (BUFx6f_ASAP7_75t_L) 1004.2
   u_dfe_pipe.west_stage[255]/D      1030.1   slack -209.1

The stage is a plain flop, so this is placement: the flops of the west
stage sit away from the west pins, pulled towards the east stage that they
drive. They need to be placed at the west edge, as the architecture's
register column at about x = 120 um intends.

Not checked
===========

* The bench passed (24 of 24, transform interval 2.2884 cycles) at every
  commit of the runs, and the unit tests of the datapath, the engine and
  the top's control passed. Mutants and coverage were not run.
* Hold was read at the slow corner only, and no run went past detailed
  placement.
* The synthesized count moves by several hundred cells between runs of
  nearly the same RTL, so the cell column compares the runs only roughly.
