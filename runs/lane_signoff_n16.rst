==========================================
Lane sign-off on the routed run 11, N = 16
==========================================

Run 11 of the lane was the first with a GDS, and only its slack, clocks and
routing had been judged. The rest of the sign-off command ran on it next, in
one run without the function checks that CI makes anyway::

   signoff run signoff/ral_lane.toml -D results=build/lane_r11/ral_lane/results -j 2 \
     --only gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,faults

It took 95 minutes at two cores, most of it in gatesim (its three random
starts and the all-ones start on both netlists), power and IR drop.

Result
======

=============  ======  ==================================================
Check          Result  Note
=============  ======  ==================================================
placement      PASS
size           PASS    41,233 synthesized cells
structure      PASS
equiv          PASS    with scan_en = 0, scan outputs not compared
grid           PASS
lvs            PASS    the kit has no LVS deck, metal traced to the pins
power          PASS    16.2 mW on the top's workload
routing        PASS
ir             PASS    static, ideal supplies on the 24 M6 pin shapes
electrical     PASS
parasitics     PASS
corners        PASS
exceptions     PASS
constrained    PASS
clocks         PASS
rtl            PASS
drc            PASS    on 36 of 130 windows, 14 rules not judged
slack          OPEN    shift mode, as listed (below)
crossings      FAIL    three crossings from merged registers
sdc            FAIL    rclk-side budgets against the pin, not the mean
gatesim        FAIL    main_gaps at seeds 2, 3 and all ones
=============  ======  ==================================================

Causes and fixes
================

Crossings. Synthesis keeps one register for a Gray pointer's top bit and
the binary pointer's top bit, which are equal, and one for the write side's
``write_in_reset`` and the state bit that equals it. The crossings then start
from ``u_elastic.read_binary[5]``, ``u_elastic.write_binary[5]`` and
``u_elastic.write_state[0]``, which no entry named, and the entry naming
``write_in_reset`` matched nothing::

   fail unlisted/func: 3 crossings with no [[crossing]] entry: u_elastic.read_binary[5] (core_clk)
     to u_elastic.u_read_gray_sync.stage1[5] (rclk), ...

The entries in ``signoff/ral_lane.toml`` now name the merged registers, with
the reason. The structure is the same two-flop synchronizer fed from one
register.

Port budgets. The rclk scan ports in both modes and the SerDes inputs and
reset in shift were constrained against the rclk pin, and the budgets are
judged against the mean rclk arrival at the registers (208.5 ps at the slow
corner)::

   fail input_delay/shift: rrst_n, rx_data[0], rx_data[10] and 68 more: [-0.2085, 1.792] ns against
     the mean clock arrival at SS (min at most 0, max at least 2)

Both SDCs now take these ports against ``at_mean_arrival rclk``. Read on run
11's extracted database with the new shift SDC, shift hold is -27.2 ps at
``rx_data`` and removal -42.9 ps at the reset synchronizer, since those
flops clock later than the mean. The flow's own branch of the SDC (run 12)
keeps the harder pin-based minimum of zero on ``rx_data`` and ``rrst_n``, so
the flow repairs both with margin.

Gate-level simulation. ``main_gaps`` failed on the final netlist from seeds
2 and 3 and from the all-ones start. The same run fails on the RTL at Verilator
seeds 3 to 9, which change its random main-stream gaps: the tracking loop's
update queue kept a stale entry when the next loop's first write met the last
word of an update being sent, and every later update then reached the lanes a
block late. The queue no longer pushes an update whose last word goes out in
that cycle (``rtl/top_track.sv``), and a unit case with block spacings of 36
to 41 at N = 16 (``tests/cases/top_ctrl/track_spacing.json``) fails without
the change.

Not run
=======

Lock, design, bench, coverage and mutants were left to CI and to their own
runs; rebuilt, levels and record have nothing to compare yet. Goals and faults
had nothing listed.

Whole sign-off of run 12
========================

With the crossings entries, the SDC budgets and the loop fix above, routed
lane run 12 went through the whole command (``signoff run
signoff/ral_lane.toml -j 4``, 37 minutes). Every check passed but three:

* ``slack`` named the two shift-mode rows of ``signoff/pending`` that no
  longer failed. Both rows are removed: shift hold and removal now pass at
  every corner, and the worst setup slack is +32.1 ps.
* ``electrical``: 32 load pins of one 115-load net (``net3119``, driven by a
  BUFx10) reach 325 ps at the slow corner (40 at the fast one, 333 ps)
  against the 320 ps limit, with sign-off's extraction. The flow's own
  parasitics had passed it. This is listed in ``signoff/pending``, and the
  flow's slew repair now keeps a 10% margin (``SLEW_MARGIN``) for the next
  run.
* ``record`` had no row in ``runs/signoff.csv`` yet. The run was repeated
  with ``--record``, and its verdict is OPEN on the slew row alone.

Figures of the whole run: 16.25 mW on the workload run at the typical
corner; static drop 0.38% on VSS and 0.35% on VDD, fed at the 24 M6 pin
shapes; gate-level simulation of all twelve runs on the synthesized and the
final netlist from three random starts and all ones; 26 of 30 and 20 of 20
mutants; 100% of lines and branches; DRC on 36 of 130 windows with 14 rules
that stock blocks also break left out by the command.

Slew ECO
========

The one miss of run 12 is the slew on ``net3119``, a buffered select that
``place3126`` (BUFx10, LVT) drives into 114 NAND2, OA211 and OR2 inputs of
the framer, all within about 12 x 12 um at the lane's south edge. Its wire
is 13.7 fF, and the routed tree is resistive enough that the driver's own
129 ps at the slow corner reaches the far loads at 325 ps. The fast corner
reads higher still (333 ps). A bigger driver does not help much: with the
sign-off parasitics at the fast corner, an SLVT BUFx16f reads 320.5 ps and
an SLVT BUFx24 316.9 ps.

The first version of ``make ral_lane-eco`` upsized the driver, and its
detailed route then went over the whole lane: the first iteration took
45 minutes at four threads and left 906 violations, and it was stopped in
the second iteration. Its result was not judged.

The stage now splits the loads instead. ``flow/scripts/eco_slew.tcl`` loads
both corners and the routed SPEF, and collects every net with a load over
300 ps at either corner. It groups each net's loads by location (about 40
to a group), leaves the group nearest the driver on it, and puts a buffer of
the driver's cell at the centre of every other group with ``insert_buffer
-load_pins``. Old cells are ``LOCKED`` while ``detailed_placement`` places
the new ones, and get their status back after it. Before any routing, it
times the split nets with the routed SPEF for every other net and placement
estimates for the changed ones, and stops if setup at the slow corner or
hold at the fast corner through their loads goes negative. On run 12::

   [INFO FLW-0052] net3119: 114 loads, worst load slew 324.9 ps slow, 332.8 ps fast
   [INFO FLW-0053] Before: setup slow 57.6 ps (design 32.1), hold fast 246.0 ps (design 4.2)
   [INFO FLW-0056] net3119: 45 loads to eco_slew_place31268492 at (38.7, 3.9) um
   [INFO FLW-0056] net3119: 40 loads to eco_slew_place31268493 at (33.3, 3.7) um
   [INFO FLW-0053] After: setup slow 124.7 ps (design 32.1), hold fast 233.8 ps (design 4.2)

Only the changed nets are routed. The router reruns the whole lane when
every net is regular, so ``flow/scripts/eco_route.tcl`` makes every other
net special for the detailed route, and copies its wire into special wires
that the router keeps as fixed shapes. Three tool traps had to be worked
around. The router reads guides of special nets and rejects them
(DRT-0218), so the held guides are set aside and made again after the
route. It crashes while writing back access points that were stored in the
database (``dbITerm::setAccessPoint``), so those are removed, and the
routed pins get new ones. It also deletes the wires of special nets when it
writes its result, so each held wire is detached for the route and attached
again after it, and the script compares the held wires before and after.

The router does not see every rule against the held wires. The first
database made this way failed sign-off's routing check on seven corner
spacings between the new wires and held neighbours (M2.S.6 in the DRC deck
at three of them), although the router had ended with none. So after each
route ``flow/scripts/eco_check.tcl`` runs the router's checker on the
routed nets' box plus 2 um, with all nets regular, and the held nets that a
marker names are routed again with the others. Each route and check needs a
session of its own, because a second ``detailed_route`` or ``check_drc`` in
one session reuses the router's first view of the nets (the neighbours then
still count as special). On run 12 this took three routes::

   [INFO FLW-0059] 3 nets to route, 45978 held.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0060] Held wires: 4153976 entries before the route, 4153976 after.
   [INFO FLW-0062] Check 1: 7 markers on routed nets.
   [INFO FLW-0059] 10 nets to route, 45971 held.
   [INFO FLW-0062] Check 2: 1 markers on routed nets.
   [INFO FLW-0059] 11 nets to route, 45970 held.
   [INFO FLW-0062] Check 3: 0 markers on routed nets.

=====  ======  ==========  =============================  ==========
Route  Nets    Iterations  Violations after each          Time
=====  ======  ==========  =============================  ==========
1      3       4           50, 1, 1, 0                    1 min 10 s
2      10      4           7, 7, 7, 0                     1 min 45 s
3      11      1           0                              33 s
=====  ======  ==========  =============================  ==========

The eight neighbours that were routed again include one clock leaf net
(``clknet_3_2__leaf_u_elastic.g_row[15].row_clk``). The eleven nets end with
189 um of wire and 591 vias. Filler is then placed again, and
``ral_lane-eco-finish`` runs the flow's final report and GDS steps. The
whole of ``make ral_lane-eco NUM_CORES=4`` took 15 minutes. Run again from
an empty folder with the committed scripts (``LANE_ECO=build/lane_eco_check``),
it wrote the same DEF and SPEF, apart from their date lines.

Results
-------

Slews and slack below are from the routed databases, with the flow's
extraction, the flow's final SDC and both corners loaded. On run 12 the
flow's SPEF and sign-off's are the same file apart from the date line, and
the figures before the ECO equal sign-off's.

=========================================  ============  ================
Figure                                     Run 12        Run 12 with ECO
=========================================  ============  ================
Loads on ``net3119``                       114           29 and 2 buffers
Wire on the split nets (fF)                13.7          5.5, 5.2, 5.0
Worst load slew, slow corner (ps)          324.9         56.8
Worst load slew, fast corner (ps)          332.8         38.2
Load pins over 320 ps, slow / fast         32 / 40       0 / 0
Setup slack through the loads, slow (ps)   +57.6         +118.8
Hold slack through the loads, fast (ps)    +246.0        +235.9
Worst setup slack of the lane, slow (ps)   +32.1         +32.1
Worst hold slack of the lane, fast (ps)    +4.2          +4.2
Placed cells                               46,155        46,157
Cell area (um2)                            6,718.6       6,719.0
=========================================  ============  ================

The whole sign-off command then ran on the ECO database::

   signoff run signoff/ral_lane.toml -D results=build/lane_eco/ral_lane/results \
     -j 4 --out build/signoff/ral_lane_eco

It took 38 minutes and ended with ``SIGNOFF PASS ral_lane: 27 passed``.
Repeated with ``--record`` (37 minutes), it passed again and wrote its
figures to ``runs/signoff.csv``: against run 12, the cell area grew from
6,718.6 to 6,719.0 um2 and the wire from 158,469 to 158,484 um.
Electrical passed all 13 items, so the slew row is gone from
``signoff/pending``. Sign-off's worst slew is now 283.0 ps at the slow
corner (the SE pin of a clock gate in the correlator) and 274.2 ps at the
fast one (``_54235_/A2``). Slack, power (16.25 mW) and IR drop (0.38%) are
as on run 12, the router's checker finds no violation, and the DRC deck
passes on its 36 windows. With the default draw these are the windows of
the run below, so they include the three places where it failed.

The first ECO database, routed once without the check, failed two checks
of the same command: ``routing`` on the seven corner spacings::

   fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _22254_ and net3119 at 30.805 11.979 um, ...
   fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: _25766_ and eco_slew_place31268486 at 34.443 1.523 um, ...

and ``drc`` on M2.S.6 (corner-to-corner spacing, 20 nm) at (30.80, 11.98),
(33.32, 10.47) and (37.36, 6.38). Electrical passed there too, apart from
the pending row that no longer matched. That run was stopped during the
mutants.

Not checked
-----------

The check before routing uses placement estimates for the changed nets.
They read 47.9 to 52.5 ps at the slow corner, where the routed nets read
52.0 to 56.8 ps. The stage's own check covers only the routed nets' pin box
and 2 um around it, so wires of neighbours that were routed again and run
outside it were left to sign-off's routing check, which passed. The DRC deck
ran on 36 of the lane's 130 windows. The ECO database keeps access points
only for the pins of the nets routed last, and the router makes the others
again if it runs on it. The stage was tried on run 12 alone, where only
``net3119`` was over 300 ps. Its ways round the three router traps were
found with OpenROAD 26Q2 and may not hold for another release.
