# Catalina-RAL

Catalina-RAL is an eight-lane frequency-domain reference aligner and
canceller for a hub baseband chip. It takes the copies of eight co-sited
transmitters from their SerDes lanes (64b/66b, 16-bit I/Q at 245.76 Msps),
aligns each to the uplink receive stream in an overlap-save transform, and
subtracts their leakage from it. A tracking loop keeps each lane's gain, phase
and delay slope. It is built in ASAP7 at a 1.125 GHz core clock, as eight
hardened lane partitions (`ral_lane`) under a top (`ral_top`) with four SRAMs.

![routed top](doc/images/ral_top_6_final.png)

The top routed with its eight lanes and four SRAMs (top run 15, 740.448 x
212.22 um). The routed lane alone (run 12 with its slew ECO, 92.016 x
126.9 um) is in [doc/images/ral_lane_placed.png](doc/images/ral_lane_placed.png).

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the sizes in
[doc/sizing.rst](doc/sizing.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the project's own measurement
scripts in [doc/measurements.rst](doc/measurements.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The lane is signed off: `signoff run` on
routed lane run 12 with its slew ECO (`make ral_lane-eco`) gives SIGNOFF
PASS with all 27 checks passing. The top was routed and signed off once
(run 15, on the RTL before the accumulator rework), which missed setup by
355 ps and a few other checks. Top run 16 builds the current RTL with its
scan chains on the same floorplan. It went through the clock tree and
global route, but its detailed routing converged slowly (6,758 violations
after seven iterations, on the band's east-west layers) and was stopped, so
it has no routed database or sign-off run (runs/top_route16_n16.rst).

**RTL freeze** is declared at `8ac4d38`, the RTL of top run 16: from there
an RTL change needs a reason from a report, a review finding or a failing
test. The top's setup still needs such changes (below).

Figures by source: the top's RTL, bench, coverage and mutants at `e983b05`
(accumulator run 5; `8ac4d38` adds only the fifteenth top scan port, with
the bench passing 24 of 24 items on it); lane run 12 started at `2bc345a`
with the lane RTL of `0c3935b`, which has not changed, and its ECO stage at
`9907fc7`; top run 15 from the netlist of `c85cf3f`'s RTL with the flow of
`7d9d565` (the final-report rename hook of `b4625d9` added); top run 16 from
the RTL of `8ac4d38` with the flow as its record gives.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Transform interval (workload) | 2.29 cycles or less | 2.2884 | bench, `signoff run --only lock,design,bench` |
| Bench against the reference model | 12 runs pass | 12 of 12 pass | same, both levels |
| Mutants, all modules / control | 85% / 70% | top 26 of 30 / 18 of 20, lane 26 of 30 / 20 of 20, pass | `signoff run --only coverage,mutants` ([testbench README](tb/README.rst)) |
| Coverage, lines / branches | 90% | top 99.34% / 98.78% (accumulator run 5 RTL), lane 100% / 100%, pass | same |
| Block length | 16 to 64 | 16 | [trial synthesis](runs/trial_synthesis_n32.rst) |
| Lane cells | 27,000 planned, 81,000 size limit | 41,233 synthesized | lane run 12 |
| Top own cells | 18,000 planned, sign-off's size limit 1.5 times the 36,000 ceiling | 55,455 synthesized in run 15 (55,058 at the current RTL), size check passes | [top run 15](runs/top_route15_n16.rst), [accumulator run 5](runs/top_rtl_timing2_n16.rst) |
| Lane timing, slow corner | -45 ps or better | routed and extracted: setup +32.1 ps, hold +4.2 ps, recovery and removal met in both modes at every corner (sign-off slack) | lane run 12 with its slew ECO, [sign-off](runs/lane_signoff_n16.rst) |
| Top WNS, slow corner | -45 ps or better | current RTL after the tree (run 16, propagated clocks, placement parasitics): -150.0 ps, TNS -34.6 ns, on the loop's S0 adder, the top FFT's twiddle multiply, the accumulator's add and the loop's queue; routed and extracted at the older RTL (run 15): setup -355.1 ps, hold -3.7 ps at FF (sign-off slack) | [top run 16](runs/top_route16_n16.rst), [top run 15](runs/top_route15_n16.rst) |
| Lane utilization | 58% | 58.06% routed (6,718.6 um2 in 11,572.6 um2 of core) | lane run 12, `scripts/measure/utilization.tcl` |
| core_clk insertion and skew in the lane | within the 600 ps and 100 ps of the whole | 260.4 ps, skew 30.8 ps at the slow corner, extracted | lane run 12, `scripts/measure/clocks.tcl` |
| rclk insertion and skew | 350 ps, 80 ps | 243.6 ps, skew 36.9 ps at the slow corner, extracted | same |
| core_clk insertion and skew over the top | 600 ps, 100 ps | routed and extracted: 605.7 ps, skew 89.5 ps at the slow corner (lane pins at 307.3 to 345.3 ps); 393.1 ps, skew 61.9 ps at the fast corner | [top run 15](runs/top_route15_n16.rst), `make measure` |
| Gray pointer delay and bit-to-bit skew | 800 ps, 200 ps | write pointer 103.1 ps, 21.8 ps; read pointer 100.5 ps, 10.2 ps, extracted | lane run 12, `scripts/measure/gray.tcl` |
| Static IR drop | 1% lane, 2% top | lane 0.38% VSS, 0.35% VDD at 16.25 mW (typical corner, workload run), fed at its 24 M6 pin shapes; top 0.71% VDD, 0.74% VSS at 198.16 mW with ideal supplies at its M7 pin shapes | lane and top sign-off |
| SLVT share | 35% or less | lane 9.1%, top 9.48% of cells (7,276 of 76,774) | lane run 12, top run 15, `scripts/measure/slvt.tcl` |
| Scan shift | every chain | 8 of 8 lane chains on the routed netlist; the top's chains (1 hclk of 85 flops, 14 core_clk of 1,115 or 1,116) are stitched from run 16 on, and their shift has not run yet | lane run 12, `make scan-shift-ral_lane`; [top run 16](runs/top_route16_n16.rst) |
| Four-state simulation after reset | no control output unknown | 0 unknown in 2,000 samples (Icarus), at the current RTL | `make measure-xcheck` |

Open items, each also in `signoff/pending` where the command judges it:

- Top setup: after the tree, run 16 (current RTL) misses by 150 ps at the
  slow corner with placement parasitics: the loop's S0 adder (-150.0 ps),
  the top FFT's twiddle multiply (-117.2 ps), the accumulator's add
  (-116.2 ps), the loop's queue into the ramp data (-106.6 ps) and its
  operand select (-104.0 ps). Routed top run 15 (older RTL) missed by
  355.1 ps. These need RTL and placement work under the freeze.
- Top routing of run 16: global route keeps 35 gcells overflowed by one
  track in a 15 um column at the band's centre, and detailed routing still
  had 7,540 violations after five iterations, mostly on M2 and M4. The band
  needs more east-west room at its centre for the reworked RTL. The flow's
  repairs after global route are skipped (they did not end in 21 minutes),
  so hold and slew misses after routing are left to an ECO on the routed
  top, which has not run there.
- Hold after the tree: 12,933 hold buffers in run 16, mostly on scan links
  between band branches that the slow-corner balance leaves apart at the
  fast corner; -50.3 ps remains in the flow's view.
- The sign-off items of run 15 (slew, hclk clock slew, shift-mode resets,
  constant scan outputs, unread inputs, the lanes' reset crossing) have
  fixes in run 16's flow, constraints and configuration, which sign-off has
  not yet judged on a routed top.
- core_clk insertion over the top was 605.7 ps against 600 ps at the slow
  corner in run 15 (skew 89.5 ps is met); run 16's trunk has stronger pair
  buffers.
- The top's scan ports: in run 16 the pin placer put them in the north
  corners; from run 17 they sit above their chains' ends. The top's scan
  shift has not run.
- `make signoff` and `make handoff` have not run to the end in one call;
  their parts ran one by one on lane run 12 with its ECO and top run 15.
- The top's flow SDC takes `hrst_n` to `ahb_hresp` and `ahb_hreadyout` out of
  timing with a written reason; sign-off's timing has not judged it
  separately.
- O2 of the design review (release within four cycles) has no port-level
  check; flat timing of the routed levels is in the top's run record.
- A lane butterfly's `line_first` reset survives as a control mutant and has
  not been studied; the testbench README argues the other survivors.
- `top_align_buf` judges a window ready with the BULK_DELAY of two cycles
  earlier, so a BULK_DELAY decrease just before a start that waits for the
  main stream could start a block early. This was found by reading; no run
  makes the case.
- The loop's answer is biased by a residual delay after BULK_DELAY (about
  20 to 26 dB of cancellation for one or two samples, 50 dB at zero), as the
  specification notes.
- N = 32 and 64 need `INVERSE_LAG` = 3, and N = 32 two products a cycle in
  the tracking loop, before they are used; only N = 16 is built and
  verified.
- The lane's views carry no maximum transition on their inputs, so neither
  the top's flow nor sign-off checks the slew that the top drives into a
  lane pin. On routed top run 15, lane 7's `frm_join` pin was driven from a
  BUFx3 340 um away with about 1.4 ns of slew (own session, routed SPEF).
- An ECO stage for the routed top (slew and hold, on branch `h-topeco`)
  placed its cells on run 15 but its routing of the changed nets ran about
  30 minutes an iteration and was stopped; it is not merged.
- Make decides by file dates, so a stage whose inputs change only in
  content but not in date is not redone by itself.

## Building and testing

The project needs the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), OpenROAD-flow-scripts with its asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus 13,
python3 with numpy, and KLayout for the pictures.

The test command, which CI runs on a clean checkout:

    .ci/run

It runs `signoff run --only lock,design,bench` (and mutants) at both levels,
the lane through global placement with the flow's stops, the floorplan check
and its bad case, and `signoff run --early` on both levels.

Main make targets:

| Target | What it does |
|---|---|
| `make ral_lane-place`, `make ral_top-place` | synthesis, floorplan and placement of a level |
| `make ci-place` | the lane through global placement |
| `make signoff-early` | early sign-off of both levels |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan plan check, and its planted failures |
| `make scan-shift-ral_lane`, `make scan-shift-ral_top`, `make scan-shift-bad` | scan shift through every chain of a level's final netlist (`SCAN_STAGE=3_place` for the placed one), and its planted failure |
| `make ral_lane-finish` | the lane through clock tree, routing and GDS |
| `make ral_top-cts`, `make ral_top-grt`, `make ral_top-route`, `make ral_top-finish` | the top through clock tree, global route, routing and GDS |
| `make ral_lane-eco` | the slew ECO on the routed lane, whose result is the lane's final database for views, sign-off and hand-off |
| `make lane-views` | the routed lane's LEF, GDS and Liberty at the slow, typical and fast corners, one corner a session, for the top |
| `make handoff` | the views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make signoff` | both levels to GDS, then `signoff run` at each level, the own measurements and the scan shifts; fails if any of them fails |
| `make picture-top` | picture of the top's most advanced stage after placement |
| `make measure`, `make measure-bad` | the project's own measurements of the targets that sign-off does not make, and their planted failures |
| `make rebuild` | everything from a clean build folder |

A second run of a level can sit beside the first with `BUILD=folder`.

`build/` holds every generated file and is not committed. The reference
model's self-test is `python3 model/selftest.py`, and the unit tests are
under `tests/unit/`.
