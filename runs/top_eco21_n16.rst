==========================================
Top ECO on routed top run 21, N = 16
==========================================

Routed top run 21 (`top_route21_n16.rst`_, main's RTL ``1c99bd6``) missed
hold at 36 endpoints at SS and 305 at FF, the slew limit at 238 pins and
the load limit at 3 drivers, because the top has no repair after global
route. Its clock tree came out 655.1 ps deep with 132.9 ps of skew, where
the tree stage had estimated 565.4 ps within 23.1 ps, and tracing it
showed the gated branches of the west half 32 to 75 ps later than
estimated. This run takes the top's ECO stage to that database, with a
new first step for the clock branches::

   make ral_top-eco BUILD=build/top21 TOP_ECO=build/top_eco21 NUM_CORES=8

Clock branches
==============

The step reads the routed arrivals (SPEF, slow corner) at every edge-
triggered register below each clock gate or band root that has delay cells
(``clock_delay_*``) in front of it. Where the latest one is over 595 ps,
delay cells are taken out, nearest the gate first, until their own delays
cover the excess, as long as the branch's earliest register stays above
515 ps. Where the cells are not enough, the small buffers (BUFx8, BUFx12)
above the branch and inside it, leaves aside, become BUFx16f::

   [INFO FLW-0120] clock_band_root1: latest 618.2 ps, earliest 572.0 ps, 24.0 ps of delay cells removed, 0 buffers upsized.
   [INFO FLW-0120] u_accum.u_burst_gate.u_icg: latest 610.8 ps, earliest 577.9 ps, 23.5 ps of delay cells removed, 0 buffers upsized.
   [INFO FLW-0120] u_track.g_queue.g_entry[1].u_gate.u_icg: latest 611.9 ps, earliest 577.0 ps, 24.1 ps of delay cells removed, 0 buffers upsized.
   [INFO FLW-0120] u_track.u_s0_gate.u_icg: latest 655.1 ps, earliest 577.7 ps, 41.7 ps of delay cells removed, 4 buffers upsized.
   [INFO FLW-0123] 13 delay cells removed and 4 clock buffers upsized.

Thirteen gates and roots lost one delay cell each. The loop's S0 gate had
only one, and its path also got ``clkbuf_2_3_0_clock_gate_root0_out`` and
the two BUFx8 of its own tree upsized.

The edited clock nets keep their extracted values in the rest of the
session. A first try estimated them from placement instead, and every
branch below ``clock_gate_root0`` then read 25 to 90 ps earlier than the
removed cells account for (the burst gate's latest register 499.4 ps for
an expected 587), which would have misled the hold steps. Kept extracted,
a removed cell's input net reads as if its new load sat where the cell
was. That holds for the twelve cells inside their chains, but the S0
gate's only delay cell sat at the end of a wire about 114 um long, so the
session reads the S0 branch early by up to that wire's delay (about 40 to
55 ps): 576.2 ps at its latest register. A first try also moved the S0
branch one tree level up; it was dropped for the same reason, since the new
wire would have had no extracted value.

Setup
=====

``repair_timing -setup`` was tried three ways and is not in the stage.
With the incremental global route open (as the stage has it), it stopped
with::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18363/Y' and net 'net18362' at grid (408405, 170145): found route to 1 pins, expected 2

first with buffering allowed, then with ``-skip_buffering``, and again on
the same net after that net and its cells were set dont_touch. With the
incremental global route opened only after the repairs, its first
threshold-voltage swap crashed in the router's callback
(``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``). The
stage's ``repair_design`` is wrapped to set such a net dont_touch and go
on, which it did not need on run 21.

The placed ECO
==============

From ``build/top_eco21/ral_top/logs/eco_top.log`` (45 minutes at eight
threads, most of it in the hold steps' path queries)::

   Before, slow: 238 slew misses (worst -236.5 ps), 3 load misses (worst -3.38 fF), 36 hold misses (worst -24.1 ps), setup -153.9 ps
   Before, fast: 93 slew misses (worst -35.3 ps), 3 load misses (worst -3.49 fF), 301 hold misses (worst -57.0 ps), setup 170.8 ps
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 78 buffers in 83 nets.
   After slew repair, slow: 0 slew misses (worst 0.0 ps), 0 load misses (worst 0.00 fF), 11 hold misses (worst -32.3 ps), setup -94.6 ps
   [INFO FLW-0097] 576 buffers resized for hold.
   Hold round 1: 180 endpoints under 5 ps.
   Hold round 2: 8 endpoints under 5 ps.
   Hold round 3: 0 endpoints under 5 ps.
   [INFO FLW-0095] 0 endpoints lost more than 3 ps of setup.
   [INFO FLW-0096] 258 cells inserted, 588 resized, 1681 nets changed, 0 endpoints left.
   After, slow: 0 slew misses (worst 0.0 ps), 0 load misses (worst 0.00 fF), 0 hold misses (worst 0.0 ps), setup -94.6 ps
   After, fast: 0 slew misses (worst 0.0 ps), 0 load misses (worst 0.00 fF), 0 hold misses (worst 0.0 ps), setup 170.8 ps

Setup went from -153.9 to -94.6 ps at SS on these figures without a setup
step. The clock branches moved and the slew repair buffered 83 nets; how
much each gave was not separated. The figures after the slew repair rest on
placement estimates of the 1,681 changed nets, and on the S0 branch read
early as above.

Route
=====

The changed nets lost their wires and got incremental global routes, and
``flow/scripts/eco_top_route.tcl`` routed them in detail at eight threads
in 81 minutes, pin access (6.5 minutes) included. Iteration 0 worked
through the whole die, as on run 18, in 35 minutes. No pin lost its
access point this time (no DRT-1231)::

   [INFO FLW-0100] 1681 changed nets without wires.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 4595 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 443 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 237 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 2 violations.
   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 100% with 0 violations.
   [INFO FLW-0101] Detailed route took 81.41666666666667 minutes.

The clock tree after the route
==============================

The routed ECO's clock arrivals (its own SPEF, slow corner) against run
21's, at the latest register of each branch:

===============================================  ========  ========
Branch (latest register, SS, ps)                 Run 21    ECO
===============================================  ========  ========
loop's S0 gate (1,268 registers)                 655.1     655.9
accumulator burst gate (784)                     610.8     622.2
band root 1, ungated (2,428)                     612.4     596.0
east accumulator SRAM's clock                    615.7     598.4
loop's queue entry 1 gate (768)                  611.9     592.9
combiner R buffer 0 gate (576)                   611.8     592.1
loop's copy gate ``g_copy[4]`` slope (32)        597.5     604.5
loop's held S1 gate (576, earliest register)     525.8     526.3
===============================================  ========  ========

``make measure-clocks`` on the ECO (``MEASURE_DIR=build/measure_eco21``):
core_clk insertion 655.9 ps and skew 132.6 ps at SS, 446.6 ps and 128.0
ps at FF (run 21: 655.1 / 132.9 and 435.0 / 117.3). The step did what we
meant only where the removed delay cell sat inside its chain: band root
1, the queue entry 1 gate and the combiner's R buffers came 16 to 20 ps
earlier. Where the removed cell was the only one and sat at the end of a
long wire, as at the S0 gate, it had been working as a repeater: the gate
now takes the wire's slow edge itself, and its output came 9 ps later than
before, not 41.7 ps earlier. The four upsized buffers did not all stay
upsized: ``clkbuf_2_3_0_clock_gate_root0_out`` is a BUFx8 again in the
placed ECO, most likely resized back by the slew repair's
``repair_design`` (8 instances resized), while the S0 tree's own
``clkbuf_2_1_0`` kept its BUFx16f. That net was also routed again, and its
slew rose from 62.4 to 70.1 ps, which made the burst gate 11 ps later. Net
for the whole tree, nothing was gained. The next try has to put a strong
repeater near the S0 and burst gates (or rebuild that part of the tree
before routing), keep the clock cells out of ``repair_design``, and judge
the result on routed values only.

Sign-off
========

``signoff run`` judged the finished ECO with the timing, electrical,
clock, routing and LVS checks::

   signoff run signoff/ral_top.toml -D results=build/top_eco21/ral_top/results \
     --only corners,parasitics,slack,electrical,clocks,placement,routing,lvs -j 7 --out build/signoff/ral_top_eco21

==========================================  ==============  ==============
Figure (sign-off, extracted)                Run 21          ECO
==========================================  ==============  ==============
Setup, func, SS (ps)                        -153.9          -183.6
Setup endpoints missing, TNS (ns)           427, -14.17     353, -18.25
Hold SS / TT / FF (ps)                      -24.1 / -34.3   -20.5 / -33.1
                                            / -57.0         / -58.7
Hold endpoints missing, SS / TT / FF        36 / 138 / 305  23 / 112 / 229
Slew misses SS / TT / FF                    238 / 71 / 93   22 / 3 / 0
Load misses SS / TT / FF                    3 / 3 / 3       1 / 1 / 2
Port skew, worst (SS), registers over       63.6 ps, 3      67.4 ps, 3
Clock slew at TT, worst, pins over          89.4 ps, 9      88.4 ps, 9
==========================================  ==============  ==============

Placement, parasitics, corners, routing and LVS pass. The result line::

   SIGNOFF PARTIAL ral_top (not signed off): 5 passed; open: slack, clocks, electrical; not run: ...

DRC, IR drop, power and the function checks were not run on the ECO.
Flat timing across both levels on it (``make measure-flat
MEASURE_DIR=build/measure_eco21``, lane run 12's ECO netlist and SPEF):
func setup -183.6 ps at slow and +124.3 ps at fast, func hold -40.6 ps at
slow and -64.6 ps at fast, shift hold -43.4 ps at slow and -28.9 ps at
fast (run 21: -51.8, -57.0, -60.3 and -39.5 ps).

The slew repair held: 22 pins are left at SS, worst 560.2 ps at the
input of a new long-wire buffer (``wire32059``). The hold and setup steps
did not. The session's estimates said hold was met at SS and FF and that
no endpoint lost more than 3 ps of setup; extracted, hold misses at 229
endpoints at FF (worst -58.7 ps, again the scan links from the loop's
held and S1 words into its S0 pieces), and setup is 29.7 ps worse.

Two causes are visible in the reports. The S0 branch, which takes most of
the hold misses, was read about 50 ps early in the session (the removed
delay cell that turned out to be a repeater, above), so hold into it looked
met. On the worst setup path, from the accumulator SRAM's read data into
the read window, the slew repair put ``wire32044`` (BUFx4f) behind the
AOI21x1 and ``wire32008`` (BUFx6f) behind the OR4x1; routed, the first now
drives 36.9 fF, and the BUFx3 after it takes 151.5 ps, so the data path is
30 ps longer (725 to 755 ps) than in run 21. The new nets were judged on
placement estimates, which these long nets outran.

Not done
========

* DRC, IR drop, power, the function and logic checks and the scan shift
  were not run on the ECO; the routed run 21 has them all.
* Which of the slew repair's eight resized instances were clock buffers
  was not checked instance by instance.
* A second round, with routed values for the edited clock nets, the clock
  cells kept out of ``repair_design`` and a setup check of the new long
  nets, was not started: one round costs about 45 minutes of placement,
  81 minutes of routing and an hour of sign-off at eight threads.

.. _top_route21_n16.rst: top_route21_n16.rst
