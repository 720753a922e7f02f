=================================================
Top run 15: taller band, DFE columns, first route
=================================================

Run 15 takes top run 14's synthesized netlist (55,455 cells, RTL of
``c85cf3f``, unchanged since) through a new floorplan, the designed clock
tree and routing. The lanes are read through the views of routed lane
run 12. Timing figures are the flow's own, both corners loaded, with the
parasitics of each stage, and rest on the lane's views and on the SRAMs'
typical-only models, so they are estimates::

   make ral_top-place BUILD=build/top15 NUM_CORES=8
   make ral_top-cts BUILD=build/top15 NUM_CORES=8
   make ral_top-route BUILD=build/top15 NUM_CORES=8

Floorplan changes
=================

Top route run 10 overflowed by 8,640 in one 40 um column under and over
the east accumulator SRAM, where lane 4's bus registers sit and the east
lanes' buses and the DFE bus pass to the west. Over the SRAM only M6 runs
east-west, and the 12 um of rows below it carry M2, M4 and M6 but also
hold cells whose pins take most of M2. The band is now 270 rows (72.9 um)
instead of 226, which leaves 24 um of rows below the accumulator SRAMs'
halo. The die grows from 740.448 x 200.34 um to 740.448 x 212.22 um (3.5:1).

In run 14 the DFE west stage sat away from the ``dfe_in`` pins, toward
the east stage (-175.1 ps on 512 endpoints). Each stage is now fenced
during global placement in a 6 um by 30 um column at the plan's x = 120
and 520 um (``flow/ral_top/global_place_pre.tcl``). Two tool limits
shaped this:

* With the fences made at the floorplan, global placement without the
  pins diverged inside them::

     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

  The same fences served global placement with the pins placed, so they
  are made just before it.

* The detailed placer's improvement step then stopped on them::

     [ERROR DPL-0400] Detailed improvement internal error: Unable to assign single height cell to segment.

  The fences are removed after global placement
  (``flow/ral_top/resize_pre.tcl``), and the registers stay in their
  columns (x = 119.2 to 124.0 um for the west stage after global
  placement).

Results
=======

Placement, slow corner, ideal clocks, placement parasitics (OpenSTA
families script as in run 14):

==========================================  ==========  ==========
Family, worst slack (ps)                    Run 14      Run 15
==========================================  ==========  ==========
xsp_valid -> u_accum.c_value                -294.7      -256.8
dfe_in -> u_dfe_pipe.west_stage             -175.1      met
u_accum.shift_held -> u_accum.c_value       -116.6      -219.7
u_track.issue_count -> u_track.operand      -103.9      -216.4
lane sts_marker -> u_deskew.frm_hop_pos     -68.3       -254.4
resid_tready -> u_resid_out.dropped         -77.6       -189.2
u_track.send_active -> u_track.ramp_data    -49.6       -181.9
main_tvalid -> u_main_in.word_data          -79.3       -50.3
==========================================  ==========  ==========

The DFE path is gone from the list, but the band's own paths are longer
in the taller band: the placer spreads the same cells over 20% more rows,
and the release hop from lane 6 to ``u_deskew`` and the loop's paths lost
100 to 190 ps. These are the RTL paths already named in run 14.

Clock tree and global route:

==========================================  ==========  ==========
Figure                                      Run 10      Run 15
==========================================  ==========  ==========
Band delay buffers                          450         467
Hold buffers after the tree                 6,340       2,764
Setup after the tree's repair (ps)          -684.3      -297.8
Setup after global route's repair (ps)      \-          -303.6
Hold buffers at global route                \-          693
Global route overflow                       8,640       0
Global route wire (um)                      1,058,505   1,080,828
==========================================  ==========  ==========

Global route needed no extra iteration, and took 72 s against about 50
minutes in run 10::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1571026        450000           28.64%             0 /  0 /  0
   M3             2046851        272557           13.32%             0 /  0 /  0
   M4             2123143        583294           27.47%             0 /  0 /  0
   M5             1557762         51793            3.32%             0 /  0 /  0
   M6             1528391        296576           19.40%             0 /  0 /  0
   M7             1044778          1557            0.15%             0 /  0 /  0
   Total          9871951       1655777           16.77%             0 /  0 /  0

The band's clock branches were aimed at 560.0 ps (lane pins plus 245 ps).
The residual output's 48 gated branches ended 64 to 82 ps early after the
script's final rounding, with seven or eight delay buffers each, and the
loop's gated branches up to 42 ps early. Why the last rounding did not
close those gaps was not studied in this run.

Detailed route
==============

Detailed routing was clean after six iterations in 2 h 04 min at eight
threads (21 GB peak), with 962,738 um of wire and 856,209 vias:

=========================  ==========
Iteration                  Violations
=========================  ==========
0                          47,188
1                          21,772
2                          19,012
3                          175
4                          15
5                          0
=========================  ==========

Most of iteration 2's count were markers waiting for a recheck (16,559,
mainly on M2 and M3). Antenna repair found no violation, as in global
route. The kit has no antenna diode, and the sign-off command has no
antenna rules for it.

The first final report stopped while reading its own SPEF::

   [ERROR STA-1670] /work/main/build/top15/ral_top/results/6_final.spef line 74850, syntax error

The clock balance script had named its 467 delay buffers and their nets
after a whole Tcl dict instead of a count, so the names held spaces. The
script now takes the count, and ``flow/ral_top/final_report_pre.tcl``
replaces any space in a name before extraction (934 names in this run).
The GDS was then merged again with the lane's layout from the final
lane views (lane run 12 with its slew ECO).

Scan
====

The top's own placement hook (``flow/ral_top/global_place_post.tcl``)
replaces the common one and had left out the scan stitch, so in runs 14
and 15 the top's 15,151 scan flops are on no chain and its 14 scan_out
ports are constant. The top's scan shift cannot run on this database. The
hook now stitches behind the scan_en port buffer that it inserts (the
stitch stops without one, FLW-0031, as its first placement in top run 16
showed). Run offline on run 15's global placement, the
stitch gives one hclk chain of 85 flops and thirteen core_clk chains of
1,158 to 1,159 flops. The next top run carries the chains.

Sign-off
========

The whole sign-off run of the top was made on run 15's final database,
from a checkout of ``b4625d9`` (the RTL of run 15), with the final lane
views (lane run 12 with its slew ECO, whose own sign-off run passes)::

   signoff run signoff/ral_top.toml -D results=build/top15/ral_top/results -j 8 --out build/signoff/ral_top15

=============  ======  ====================================================
Check          Result  Figure or cause
=============  ======  ====================================================
bench          pass    12 runs, 24 items
equiv, rtl     pass    final netlist against synthesis and RTL
gatesim        pass    24 items
coverage       pass
mutants        pass    25 caught and 1 hung of 30, 17 and 1 of 20
placement      pass
grid, ir       pass    0.71% VDD, 0.74% VSS with ideal supplies at the
                       M7 pin shapes
power          pass    each lane counts with its own run's 16.25 mW
lvs, routing   pass    the lanes traced to their pins, the SRAMs as their
                       LEF pins
macros         pass
clocks         fail    21 hclk pins over the 60 ps clock slew at TT
                       (88.2 ps), on hclk's stock tree
electrical     fail    196 pins over 320 ps at SS (436 ps worst), 20 at TT,
                       19 at FF
slack          fail    setup -355.1 ps at SS (2,032 endpoints, TNS
                       -243.7 ns), -53.9 ps at TT; hold -3.7 ps at FF on 7
                       scan links; resid_tvalid output -25.2 ps; in shift
                       mode core_rst_n to the AHB unit 1.6 to 2.3 ns late
                       (setup and recovery) and removal at the core reset
                       synchronizer -86.2 ps
structure      fail    14 constant scan_out ports and 41 unread inputs
                       (the chains are missing, above)
crossings      fail    the reset entry names rrstN_n, which go straight
                       to the lanes' rrst_n pins
drc            pass    330 of the die's 1,650 windows, 1 h 34 min
levels, goals  pass    the lane's own run passes on the same GDS
size           fail    only on its pending row: the size itself passes
                       (55,443 cells counted), so the row was removed
record         error   runs/signoff.csv has no row for the top, since
                       this run was made without --record
=============  ======  ====================================================

The run's verdict is SIGNOFF FAIL (23 passed), with 198.16 mW of power
at the typical corner, 12,278 um2 of the top's own cell area and
962,740 um of wire. The size check counts 1.5 times the planned 36,000
cells, and the top's
netlist stays within it, so the earlier pending row for size rested on a
wrong reading of the limit.

Measurements
============

``make measure`` with run 15's top and the final lane (``make -k`` for the
parts after the clock script):

==================================  ==============================  ======
Target                              Figure                          Result
==================================  ==============================  ======
core_clk insertion, slow            605.7 ps (600 ps)               miss
core_clk skew, slow                 89.5 ps (100 ps)                met
core_clk insertion and skew, fast   393.1 ps, 61.9 ps               met
Lane pins, slow                     307.3 to 345.3 ps
SLVT share, top                     9.48% (7,276 of 76,774 cells)   met
Flat setup, func, slow              -355.1 ps                       miss
Flat hold, func, slow and fast      -34.1 ps, -34.3 ps              miss
Flat setup, shift, slow and fast    -2,221.4 ps, -1,803.9 ps        miss
Flat hold, shift, slow and fast     -137.5 ps, -92.7 ps             miss
==================================  ==============================  ======

In shift mode both misses are the ``core_rst_n`` paths that sign-off also
reports (setup into the AHB unit's read data, removal at the core reset
synchronizer). The four-state simulation did not run on this checkout,
since its RTL (before the accumulator rework) declared ``lane_end_q`` in
``top_align_buf`` after its first use, which the strict elaboration
rejects. The func hold miss runs from a lane 1 output register (``spec_im``,
clocked at 411.1 ps) into the band's lane-bus register ``y_im_n`` (577.3 ps
before pessimism removal), so the band is balanced later than those lane
registers by about 166 ps. The top's own timing reads the lane through its
views and does not show it. The latest core_clk sink is a lane 6 flop,
behind a lane pin that the trunk reaches at 345.3 ps, 38 ps after lane 0's.
