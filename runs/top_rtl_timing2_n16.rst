======================================================
Top placement after the accumulator and stream rework
======================================================

Top run 14 (`top_merged_n16.rst`_) missed setup by 294.7 ps. Apart from the
DFE west stage, which is a matter for the floorplan, its failing families
were RTL structure in the accumulator, the tracking loop and the two stream
units. This round changed ``top_accum``, the correlation band register in
``ral_top``, ``top_track``, ``top_main_in`` and ``top_resid_out``. The lane's
RTL, the flow and the floorplan are as in run 14.

Each accumulator run below is a synthesis and placement of one commit on the
views of routed lane run 12 (the same views as run 14, copied into the build
folder)::

   make -o lane-abstract ral_top-place BUILD=build/runX NUM_CORES=3 LANE_ABSTRACT=build/lane_r12_abstract

``-o lane-abstract`` keeps make from rebuilding the lane for its views.
Timing is OpenSTA on ``3_place.odb`` at the slow corner with the flow's SDC,
placement parasitics and ideal clocks, as ``scripts/measure/timing_setup.tcl``
sets it up, with the worst path of each endpoint grouped by its start and
end registers. Figures rest on the lane's abstract and the SRAMs'
typical-only views, so they are estimates.

Causes and changes
==================

Correlations into the accumulator (-294.7 ps, 128 endpoints). The band
register above each lane sent P to the accumulator up to 330 um away, where
it entered the leak adder in the same cycle. The band now sends one 24-bit
word a lane, the real part and in the next cycle the imaginary part, and a
register beside the accumulator takes it. The lane holds ``xsp_re`` and
``xsp_im`` at zero without ``xsp_valid`` and sends a bin every other cycle,
so the two parts are joined by an XOR and ``xsp_valid`` is not read. This
takes 25 wires a lane off the band and the 384 valid gates off the
accumulator. The interface specification now states both lane rules.

Leak shift and add (-116.6 ps from ``shift_held``, -96.2 ps from
``held_n``). The shifter, the full-adder row and a 33-bit carry chain with
the clamp were all in one cycle. The shift and the full-adder row that joins
C, the leak term and P now work in the cycle in which C leaves the SRAM, and
their two vectors replace the read register, so the add cycle keeps only the
carry chain and the clamp. A window read takes its word straight from the
SRAM output. The burst starts two cycles later than in run 14, one for the
new register and one for the moved full adders.

Loop operand (-103.9 ps). The held-word select was decoded from the issue
count ahead of a 32-way select and the group-carry add. A one-hot shift
register that runs beside the count now drives the select, its odd stages
held inverted so that no stage needs an inverter.

``main_tvalid`` (-79.3 ps, 128 endpoints). The valid reached 105 data
enables of the packing registers. They now load while the count points at
their half and stop when the count moves on, so the valid reaches the count
and two flags only. In run 1 the ``ready`` flop then missed by 117.8 ps,
because synthesis folds the late valid into the room compares although
their outputs are kept nets. Ready for the next cycle is now picked from two
registered room flags by a registered accept, with the same cycle behaviour.

``resid_tready`` (-77.6 ps). The drop flop took the ready a long way towards
the counter. The drop is now read a cycle later from ``write_slot``, which
moves only when a block enters, and registered once more before the
counter, whose carry chain otherwise started from the combined decision
(-157.9 ps in run 1). ``DROP_COUNT`` now counts a block two cycles after the
cycle in which it would have entered the FIFO (interface specification).

Synthesis polarity. The kit's flop has only an inverted output, and the
first run had 817 more inverters than run 14, 192 behind the band word,
144 behind the new correlation register and 227 behind the result. The band
joins the parts with an XOR, and the correlation register and the result
are held inverted, with the result reset to zero in place of the clear
select.

Results into the loop. In run 3 the accumulator's result reached the S0
adders of the loop from its flops beside the SRAMs through a 22.8 fF net
(-105.7 ps). Run 4 held the result plainly again, with the clear select
beside the SRAMs, so that the net carried no SRAM pin. It still missed by
112.7 ps, counted 497 cells more and was taken back. The loop now registers
the results at its input, which also drops the 152 inverters that run 3
needed between the inverted result and the S0 adders. With the burst two
cycles later and this register, the loop is done about three cycles later
than in run 14, which leaves the update for block b + 4 with 34 cycles to
spare at N = 16 (sizing notes, Ramp update timing).

The release hop (``sts_marker`` to ``frm_hop_pos``, -68.3 ps) was left as it
is, since the specification fixes its one-cycle hop into the central
register.

Results
=======

==========================  ========  ========  ========  ========  ========  ========
                            Run 14    Accum 1   Accum 2   Accum 3   Accum 4   Accum 5
==========================  ========  ========  ========  ========  ========  ========
Commit                      c85cf3f   af4354e   8659000   6a731cb   84c2a0d   e728052
Synthesized cells           55,455    56,273    56,214    55,063    55,560    55,058
Flops and clock gates       15,221    15,502    15,505    15,505    15,505    15,766
Inverters                   3,220     4,033     3,454     3,596     3,253     3,192
Cell area (um2)             13,117    13,190    13,208    13,125    13,172    13,171
WNS (ps)                    -294.7    -166.9    -153.5    -154.0    -168.6    -170.7
TNS (ns)                    -120.4    -55.8     -57.3     -45.3     -38.8     -48.7
Failing endpoints           1,212     792       852       641       651       805
Hold, slow (ps)             +40.1     +40.1     +29.5     +30.2     +40.2     +29.8
==========================  ========  ========  ========  ========  ========  ========

The RTL of accum run 5 (``e728052``) is the one kept. A synthesis alone of
``d5bb3ce``, between runs 1 and 2, gave 56,184 cells. The WNS of every run
is the DFE west stage.

Families worse than -45 ps, worst slack in ps and endpoints:

==========================================================  ============  ============  ============  ============  ============
Family                                                      Run 14        Accum 1       Accum 2       Accum 3       Accum 5
==========================================================  ============  ============  ============  ============  ============
``dfe_in`` to ``u_dfe_pipe.west_stage``                     -175.1, 512   -166.9, 500   -153.5, 483   -154.0, 451   -170.7, 451
``xsp_valid`` to ``u_accum.c_value``                        -294.7, 128   gone          gone          gone          gone
``u_accum.shift_held`` to ``c_value``                       -116.6, 317   gone          gone          gone          gone
``u_accum.held_n`` to ``c_value``                           -96.2, 62     -47.9, 1      gone          \-            \-
``u_accum.p_n`` to ``c_value_n``                            \-            gone          -65.6, 116    gone          gone
``u_accum.partial_n`` to ``c_value_n``                      \-            \-            \-            gone          -64.3, 26
``u_accum.c_value`` to ``u_track.s0_back``                  gone          gone          -92.5, 39     -105.7, 38    \-
``u_track.part_value`` to ``s0_back``                       \-            \-            \-            \-            -66.9, 5
``u_track.s0_front`` to ``s0_back``                         gone          gone          gone          gone          -67.9, 11
``u_track.issue_count`` to ``operand``                      -103.9, 7     gone          gone          gone          gone
``main_tvalid`` to ``u_main_in.word_data``                  -79.3, 128    gone          gone          gone          gone
``main_tvalid`` to ``u_main_in.ready``                      gone          -117.8, 2     gone          gone          gone
``main_tvalid`` to ``u_main_in.write_count``                gone          gone          gone          gone          -48.2, 3
``resid_tready`` to ``u_resid_out.dropped``                 -77.6, 2      gone          gone          gone          gone
``u_resid_out.write_slot`` to ``drop_count``                \-            -157.9, 20    gone          gone          gone
``u_lane7/sts_marker`` (run 2: lane 0) to ``frm_hop_pos``   -68.3, 8      -102.1, 8     -74.9, 8      -70.0, 8      -86.9, 8
``u_ahb.access_address`` to ``u_regs.access_rdata_n``       gone          -56.6, 2      gone          gone          gone
``u_track.send_active`` to ``ramp_data``                    -49.6, 1      gone          gone          gone          gone
==========================================================  ============  ============  ============  ============  ============

Registers are named as in runs 2 and 3 (``p_n`` was ``p_q`` in run 1, and
``c_value`` is ``c_value_n`` in runs 2, 3 and 5). "Gone" is better than
-45 ps, and a dash marks a register that the run does not have. Run 4, on
the placement that its other cells gave, had the result to ``s0_back`` at
-112.7 ps and new families that no change touched: ``send_active`` to
``ramp_data`` -94.5 ps, the loop's product adder -76.9 ps,
``access_address`` to ``access_rdata_n`` -65.6 ps and the core reset
synchronizer to ``main_tready`` -60.8 ps.

Some worst paths of run 3 in the changed units, from the same setup: the
carry chain and clamp (``partial_n`` to ``c_value_n``) -12.5 ps, the loop
operand -14.7 ps, ``resid_tready`` to ``ready_slots`` -25.3 ps (as in run
14), the full-adder row in the read cycle +29.9 ps, ``main_tvalid`` to the
write count +25.6 ps and the drop counter +25.7 ps. The result to the loop
in run 3::

   u_accum.c_value_n[45]/QN  22.8 fF  287.5 slew  175.1   175.1
   _89702_/Y (XOR2x2)                               92.1   267.2
   ...                       (S0 adder, 17 cells)
   u_track.s0_back[0][67]/D                                931.7   slack -105.7

What is left
============

In run 5 the families of the changed units are between -48 and -68 ps: the
loop's S0 adders, from the new input register and from the ring itself,
the accumulator's carry chain and clamp, and ``main_tvalid`` to the write
count. Each of these met in another run of the same RTL (the carry chain and
clamp at -12.5 ps and the write count at +25.6 ps in run 3), and the S0
adder is the ring's own 36-bit add between neighbouring registers. Synthesis
maps these adders against ``ABC_CLOCK_PERIOD_IN_PS`` = 600 and recovers
area up to that target, as the earlier records found, so they move by 50 ps
and more with the placement. The release hop (-63 to -102 ps over the runs)
had no RTL change, and the DFE west stage waits for its region in the
floorplan. No run reached the -45 ps target.

Synthesized size
================

Run 5 has 545 flops more than run 14 (the two vectors of the full-adder row
in place of the 32-bit read register, the loop's input register, the
one-hot issue select and the flags of the stream units, less the eight
``xsp_valid`` flops) and 397 cells fewer in all. The valid gates of the
correlations, the inverters behind the result and the decoded leak shift
account for most of the rest. The count moves by several hundred cells for
RTL changes that differ by a few dozen gates (runs 2 to 4 here, and the
earlier records), so a single synthesis judges the size of this change only
roughly. The size limit of 54,000 cells is still missed by 1,058.

Checks
======

On the RTL of accum run 5 (``e728052``):

* ``signoff run signoff/ral_top.toml --only lock,design,bench -j 2 --out
  build/signoff/accum_bench_f``: lock, design and bench pass, 24 of 24 bench
  items (12 runs), transform interval 2.2884 cycles, as before the change.
* ``signoff run signoff/ral_top.toml --only lock,design,mutants -j 3 --out
  build/signoff/accum_mutants_f``: mutants pass, 26 of 30 (86.7%) and 18 of
  20 control mutants (90%), as before the change. The survivors are the
  four that the testbench README works out (a ramp multiplier carry bit,
  lane 7's member-queue pointer bit, a reset value of the AHB write data,
  an inverse twiddle constant) and the control survivors of a lane
  butterfly's ``line_first`` and the loop's ``term_bus_loop`` in
  ``param_busy``, both seen before this round.
* ``signoff run signoff/ral_top.toml --only lock,design,coverage -j 3 --out
  build/signoff/accum_coverage_f``: coverage passes, 99.34% of lines and
  98.78% of branches (99.08% and 98.42% in the testbench README).
* ``tests/unit/top_ctrl/run.sh``: all five runs pass. The accumulator bench
  now drives the band's one word a lane, zero without a valid bin, and
  releases its reset at a falling edge. With the release at the rising
  edge, Verilator let the inverted result flops behind their clock gate see
  the release in that edge and load the sum out of reset, so the clear
  sweep wrote that word, and bins 1 to 15 of the first block came out one
  less than the model's (330 errors). The top's own reset is a flop output,
  and the top bench passes either way.
* ``tests/unit/top/run_top_datapath.sh``: all eight runs pass, with the same
  ``main_tready`` low counts as before the change.
* ``make -f scripts/measure.mk measure-xcheck``: passes. It failed on the RTL
  of run 14 in the strict elaboration of ``top_align_buf`` (``lane_end_q``
  used before its declaration), which is moved.

Not checked
===========

Nothing after detailed placement ran, and hold was read at the slow corner
only. The lane RTL and the shared ``fft_*`` files did not change, so no
equivalence run was needed.

.. _top_merged_n16.rst: top_merged_n16.rst
