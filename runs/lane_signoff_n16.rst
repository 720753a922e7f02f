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

``make ral_lane-eco`` (``flow/scripts/eco_slew.tcl``) upsizes the drivers of
nets over 300 ps at the slow corner on the flow's extracted parasitics,
legalizes, destroys the wires of the six nets whose cells changed or moved,
and reroutes them between an incremental global route's start and end. On
run 12 it found the one driver (``place3126``, BUFx10 to BUFx16f). Its
detailed route then went over the whole lane again rather than the six nets:
the first iteration took 45 minutes at four threads on a shared machine and
ended with 906 violations, and the run was stopped in the second iteration.
Its result has not been judged. Detailed routing limited to the touched
nets (their guides only, the rest held fixed) is the next step for this
stage.
