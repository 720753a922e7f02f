==============================================================
Top ECO 29: clock slew, port skew and the lanes' clock pins
==============================================================

Where the lane views and flat timing part
=========================================

Three probes on the lane's final database (``build/lane_eco``) and on top
ECO 28 (``build/top_vt28``), in OpenROAD and OpenSTA at the slow corner:

- The view writer takes no derate. The slow view's arc from ``core_clk``
  to ``xsp_im[20]`` is 314.97 ps at 1.44 fF, with the SDC's derates and
  without them alike. The lane alone, with the same SDC less its driving
  cells and that output's load at 1.44 fF, puts the late path at 311.0 ps
  without derates and 326.5 ps with them, and the early path at 285.8 ps
  and 271.5 ps. So the view holds the nominal late path, which the top's
  late derate then makes about right for setup; for hold the top reads
  0.95 times that late arc, about 28 ps later than the lane's early path.
  The setup arcs at the lane's inputs are nominal as well, so the lane's
  own derates are missing there.
- Flat timing read the nets across a lane boundary without wire. With the
  lanes' SPEFs read before the top's, the net from the last lane delay cell
  to ``u_lane0/core_clk`` had 3.3 to 4.5 fF of pins and no wire, and
  ``u_lane0/sts_marker`` 1.2 fF; with the top's first, 10.5 fF and 7.1 fF
  of wire, and no driver is left partly annotated (2,029 were).
  ``scripts/measure/flat_setup.tcl`` now reads the top's SPEF first and
  fails on any partly annotated driver (``52e8a1c``, planted case in
  ``doc/measurements.rst``).
- Flat, the SDC's port budgets counted from the mean clock arrival over
  every register, the lanes' 39,888 included, where sign-off counts over
  the top's own. The flat run now leaves the lanes' registers out of that
  mean (``scripts/measure/constraints.tcl``). With that alone, shift-mode
  flat timing of the final top database at the slow corner has its worst
  hold at ``xsp_im_next[148]`` (-40.6 ps, a lane output, as in func), no
  longer at ``dfe_in[234]`` (-43.3 ps before).

Flat timing of the final top database (``build/top_vt25``) with both
changes, func mode (``build/measure_s26``, from ``52e8a1c``'s scripts):

=========  ========================================  =========================================
Corner     Setup (ps)                                Hold (ps)
=========  ========================================  =========================================
slow       -40.9, ``u_lane7/res_im_in[17]``          -12.7, ``xsp_im_next[148]``
fast       +170.0                                    -7.1, ``xsp_im_next[171]``
=========  ========================================  =========================================

The lane boundary still misses flat, now more in setup into a lane input
(-40.9 against -16.3 ps before) and less in hold from a lane output (-12.7
against -40.6 ps): both are what lanes clocked about 100 ps before the top
give.

The top's own spread, and where it comes from
=============================================

The arrivals of the top's 16,586 core_clk registers on the final database
(OpenROAD, slow corner, the flow's SPEF, no derates; a probe) run from
498.4 ps (``u_track.held_s1_i_n[0][20]``, behind the loop's held gates) to
601.6 ps (``u_track.s0_back[0][13]``, leaves 0 to 3 of the loop's S0 gated
tree): 103.2 ps of skew at the top alone, so that the lanes alone could not
bring core_clk under 100 ps. The S0 tree alone spreads from 551.3 to 601.6
ps. The same probe at TT found the clock-slew misses where sign-off had
them: six registers of S0 leaf 77 at 86.5 to 88.3 ps, 42 to 49 um west of
their leaf buffer, whose ten other loads stand 15 to 27 um east of it, and
one register each 51 to 61 um from S0 leaf 13 and from leaf 3 of the held
and held-late trees (60.8 to 69.1 ps). ``u_track.part_value[233]``, the
port-skew miss, is behind the S0 tree's only BUFx8 (``clkbuf_2_1_0``) and
BUFx12 leaf 10.

A what-if probe (``build/top_vt25``, both corners, the ECO's loading)
before the run: paths from the held registers had 234.3 ps of setup, into
them 73.4 ps; from ``u_deskew.frm_hop_pos`` 66.4 ps, into it 28.8 ps (the
lanes' ``sts_marker``); from the S0 registers 11.0 ps, into them 40.1 ps.
So the held trees may come later by one delay cell, ``frm_hop_pos`` by two,
and the S0 tree earlier.

ECO 29: two variants side by side
=================================

The top ECO got four settings (``ca2b1eb``): ``CLOCK_PIN_DELAY`` (a chain
of delay cells in front of the matched clock pins of each net),
``LANE_DELAY_LAST`` (the cell next to a lane pin; in ECO 28 a BUFx2 there
gave the lane pin 96 ps of slew at SS in sign-off), ``CLOCK_SPLIT`` (a
leaf's loads beyond a distance move to a new buffer of the leaf's master,
fed from the leaf's input net, at their centre) and ``CLOCK_UPSIZE``. Both
variants start from the final database (``build/top_vt25``) with the clock
step off and are followed by a threshold-voltage pass with flops, at seven
threads each, side by side::

   29a: CLOCK_SPLIT="clkbuf_leaf_77_u_track.s0_clk 35 clkbuf_leaf_3_u_track.held_late_clk 40
                     clkbuf_leaf_13_u_track.s0_clk 40 clkbuf_leaf_3_u_track.held_clk 40"
        CLOCK_UPSIZE="clkbuf_2_1_0_u_track.s0_clk clkbuf_leaf_10_u_track.s0_clk"
   29b: 29a's settings and
        LANE_CLOCK_DELAY="u_lane0 82 u_lane1 81 u_lane2 65 u_lane3 68 u_lane4 84 u_lane5 85 u_lane6 98 u_lane7 98"
        LANE_DELAY_LAST=BUFx6f_ASAP7_75t_L
        CLOCK_PIN_DELAY="u_deskew.frm_hop_pos*/CLK 38 u_track.u_held*gate.u_icg/CLK 19"

From the ECO logs (``build/top_eco29a``, ``build/top_eco29b``):

==================================  ==========================  ==========================
Step                                29a                         29b
==================================  ==========================  ==========================
clock changes                       4 splits (6, 1, 1, 1        the same, 4 or 5 cells at
                                    loads), 2 upsizes           each lane pin, 2 at each
                                                                frm_hop_pos net, 1 at each
                                                                held gate
after the slew repair               setup +5.4 ps, 32 hold      setup -36.8 ps, 41 hold
                                    misses at fast (-28.9)      misses at fast (-20.3)
hold resizing and rounds            38 resized, 3 rounds,       30 resized, 3 rounds, none
                                    none left                   left
load step                           0 load misses left          0 load misses left
setup sizing                        nothing under 5 ps          16 cells, setup +2.8 ps
cells inserted / resized            11 / 40                     104 / 48
detailed route (7 threads)          65 min, 0 violations        66 min, 0 violations
threshold-voltage pass              0 swaps; setup +5.4 ps,     10 swaps; setup +5.3 ps,
                                    hold -4.7 ps at fast        hold -3.7 ps at fast
                                    (7 endpoints)               (4 endpoints)
==================================  ==========================  ==========================

The hold misses left after the routes are all scan links inside
``u_track`` (the SI pins of registers whose leaves moved), which the
threshold-voltage pass found no slower cell for. The arrivals of the top's
registers on 29b (the same probe): 511.8 to 590.3 ps, 78.5 ps of skew
(103.2 before); ``u_track.part_value[233]`` 568.3 ps (584.7 before), the
held trees' earliest 516.6 ps (498.4), ``frm_hop_pos`` 575.9 ps (538.2).

The flat run could not read 29b's database at first: its four new nets had
their buffers' names, and OpenSTA then read their SPEF without the loads
(four partly annotated drivers, found by the new check). The same
netlist and SPEF with only those nets renamed read fully annotated; the ECO
now names such nets ``*_net`` and renames any net named like an instance
(``053ae67``). Flat, on that renamed copy of 29b (``build/measure_s26``):

==================================  ==================
Figure                              Slow
==================================  ==================
core_clk insertion, flat            587.9 ps (met)
core_clk skew, flat                 85.6 ps (met)
lanes' registers, flat              537.1 to 587.9 ps
top's registers, flat               502.3 ps earliest
func setup, flat                    +5.3 ps
func hold, flat                     +3.9 ps
==================================  ==================

Sign-off's corners, parasitics, slack, electrical and clocks checks on 29b
(``build/signoff/ral_top_vt29b``, from ``053ae67``'s configuration):

===========================  ==================================================
Check                        Result
===========================  ==================================================
electrical                   the load miss is gone (worst ``_67750_/Y`` 21.86
                             fF against 23.04 fF at SS); no slew miss
clocks                       clock slew at TT 57.6 ps at worst (60 ps), 0 of
                             16,673 pins over; port skew 34.3 ps at SS (44.4
                             ps); tree skew 77.5 ps, mean arrival 529.1 ps
slack                        setup +5.3 ps, hold +3.9 ps at SS and +0.6 ps at
                             TT; hold -3.75 ps at FF on 4 endpoints, the scan
                             links above, in both modes
parasitics                   fails: the four split nets read as partly
                             annotated, as in the flat run
===========================  ==================================================

The three pending rows of the final database (load, clock slew, port skew)
had nothing under them and were removed (``4251e83``). 29a, which leaves
the lanes and the top's skew as they were, was not taken further: its
route left hold -4.7 ps at fast on 7 scan links, the same kind of miss.

ECO 30: hold on 29b's routes
============================

A top ECO with its hold steps only (``CLOCK_MOVE=0 CLOCK_LATEST=100000
SLEW_SIZING=0 LOAD_SIZING=0 SETUP_ROUNDS=0``) on 29b's threshold-voltage
result, from ``053ae67``, which first renamed the four split nets
(``*_far_net``), then a threshold-voltage pass with flops, eight threads
(``build/top_eco30``, ``build/top_vt30``): 30 hold buffers resized and one
round of new cells for 33 endpoints under 5 ps, 32 cells inserted and 30
resized, 124 nets changed; detailed route 55.5 min, 0 violations; the pass
then swapped 6 cells to SL: setup +5.3 ps at slow, hold +2.5 ps at fast and
+4.8 ps at slow on the flow's extraction. ``make ral_top-final`` now ends
with 29b's and 30's steps (``01ac545``); its third ECO names the split nets
``*_net`` from the start, where 29b named them like their buffers and ECO
30 renamed them.

The final top database
======================

ECO 30's threshold-voltage result (``build/top_vt30``; ``make
ral_top-final``'s last step, ``TOP_FINAL``) went through 22 checks of
sign-off, everything but DRC, the RTL-only checks (lock, design, bench,
coverage, mutants) and the record, from ``4251e83``'s configuration with
eight jobs in 49 minutes (``build/signoff/ral_top_vt30``): SIGNOFF PARTIAL,
22 passed, none failed.

===========================  ==================================================
Check                        Figures
===========================  ==================================================
slack                        setup +5.3 ps (SS, the FFT twiddle), hold +4.8
                             ps at SS, +4.5 ps at TT, +2.5 ps at FF, both modes
clocks                       tree skew 77.5 ps over the top's registers, mean
                             arrival 529.1 ps at SS; port skew 34.3 ps (44.4);
                             clock slew at TT 57.6 ps (60), 0 of 16,673 over
electrical                   no slew, load or fanout miss
parasitics, corners          pass (the renamed split nets are annotated)
routing                      945,784 um, 0 opens, shorts or rule violations
lvs                          pass
ir, power                    0.80% VDD, 0.87% VSS at 198.0 mW (TT workload)
equiv, rtl, gatesim          pass
sdc, constrained,            pass
exceptions
placement, grid, macros,     pass
structure, crossings, size,
levels
===========================  ==================================================

The project's measurements on it (``make -k measure-clocks measure-flat
MEASURE_DIR=build/measure_vt30``, ``make measure-slvt``, from ``4251e83``):

==================================  ==================  ==================
Figure                              Slow                Fast
==================================  ==================  ==================
core_clk insertion, flat            587.9 ps            384.2 ps
core_clk skew, flat                 85.6 ps             75.7 ps
latest register                     lane 3's framer     lane 3's ramp
earliest register                   the DFE's west      the loop's held
                                    stage               late tree
lane alone: core_clk                191.6 ps, 29.3 ps   115.3 ps, 22.0 ps
lane alone: rclk                    197.1 ps, 35.1 ps   117.1 ps, 20.8 ps
flat func setup / hold              +5.3 / +4.8 ps      +168.5 / +2.5 ps
flat shift setup / hold             +526.8 / +8.0 ps    +669.4 / +4.6 ps
==================================  ==================  ==================

The top's SLVT share is 8.31% (5,977 of 71,912 cells).

The earliest registers are ``u_dfe_pipe.west_stage[224]`` at SS and
``u_track.held_s1_i_n[0][20]`` at FF.

The scan shift on its netlist (``make scan-shift-ral_top``, from
``4251e83``, 51 minutes): 79 of 79 chains, no mismatch.

Every target that these measure is met. What was not run on this database:
DRC (2.3 hours on the previous one, where it passed) and sign-off's
RTL-only checks, which the RTL has not changed for, and ``--record``; a
whole run is still to come.
