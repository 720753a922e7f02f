# Catalina-RAL

Catalina-RAL is an eight-lane frequency-domain reference aligner and
canceller for a hub baseband chip. It takes the copies of eight co-sited
transmitters from their SerDes lanes (64b/66b, 16-bit I/Q at 245.76 Msps),
aligns each to the uplink receive stream in an overlap-save transform, and
subtracts their leakage from it. A tracking loop keeps each lane's gain, phase
and delay slope. It is built in ASAP7 at a 1.125 GHz core clock, as eight
hardened lane partitions (`ral_lane`) under a top (`ral_top`) with four SRAMs.

![routed lane](doc/images/ral_lane_placed.png)

The lane routed (run 12, 92.016 x 126.9 um). The top with its
eight lanes and four SRAMs, placed in run 14 (740.448 x 200.34 um), is in
[doc/images/ral_top_placed.png](doc/images/ral_top_placed.png).

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the sizes in
[doc/sizing.rst](doc/sizing.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the project's own measurement
scripts in [doc/measurements.rst](doc/measurements.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**, and the RTL is not frozen: the top still
needs RTL changes for setup and size. Both levels are synthesized at full
size with scan chains stitched by location. The lane is routed (run 12) with
its designed clock trees, has a GDS and its views for the top, and its whole
sign-off run ends SIGNOFF OPEN: every check passes but `electrical`, where
one net is 5 ps over the slew limit (listed in `signoff/pending`). The top is
placed on the routed lane's views (run 14), misses setup by 295 ps and its
size limit by 3%, and has a designed clock tree (run 10, on the earlier
netlist) whose global route overflows, so it has no routed database yet.

Figures by source: RTL, bench, coverage and mutants at commit `0c3935b`
(the RTL has not changed since); lane run 12 started at `2bc345a` with the
lane RTL and flow settings of `0c3935b` (the SDC's scan-port budgets and the
slew margin aside, see [lane run 12](runs/lane_route_n16.rst)); top run 14 at
`c85cf3f`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Transform interval (workload) | 2.29 cycles or less | 2.2884 | bench, `signoff run --only lock,design,bench` |
| Bench against the reference model | 12 runs pass | 12 of 12 pass | same, both levels |
| Mutants, all modules / control | 85% / 70% | top 26 of 30 / 18 of 20, lane 26 of 30 / 20 of 20, pass | `signoff run --only coverage,mutants` ([testbench README](tb/README.rst)) |
| Coverage, lines / branches | 90% | top 99.1% / 98.5%, lane 100% / 100%, pass | same |
| Block length | 16 to 64 | 16 | [trial synthesis](runs/trial_synthesis_n32.rst) |
| Lane cells | 27,000 planned, 81,000 size limit | 41,233 synthesized | lane run 12 |
| Top own cells | 18,000 planned, 54,000 size limit | 55,455 synthesized (86,132 at first) | [top run 14](runs/top_merged_n16.rst) |
| Lane timing, slow corner | -45 ps or better | routed and extracted: setup +32.1 ps, hold, recovery and removal met in both modes at every corner (sign-off slack) | lane run 12, [sign-off](runs/lane_signoff_n16.rst) |
| Top placed WNS, slow corner | -45 ps or better | -294.7 ps (TNS -120.4 ns), on the lane's views with ideal clocks | [top run 14](runs/top_merged_n16.rst) |
| Lane utilization | 58% | 58.06% routed (6,718.6 um2 in 11,572.6 um2 of core) | lane run 12, `scripts/measure/utilization.tcl` |
| core_clk insertion and skew in the lane | within the 600 ps and 100 ps of the whole | 260.4 ps, skew 30.8 ps at the slow corner, extracted | lane run 12, `scripts/measure/clocks.tcl` |
| rclk insertion and skew | 350 ps, 80 ps | 243.6 ps, skew 36.9 ps at the slow corner, extracted | same |
| core_clk insertion and skew over the top | 600 ps, 100 ps | after the tree, placement estimate: 604.0 ps, skew 83.9 ps with clock wires at M5's resistance; 762.6 ps, 183.8 ps with the platform's stock estimate; no routed figure | [top route run 10](runs/top_route_n16.rst), `scripts/measure/clocks.tcl` |
| Gray pointer delay and bit-to-bit skew | 800 ps, 200 ps | write pointer 103.1 ps, 21.8 ps; read pointer 100.5 ps, 10.2 ps, extracted | lane run 12, `scripts/measure/gray.tcl` |
| Static IR drop | 1% lane, 2% top | lane 0.38% VSS, 0.35% VDD at 16.25 mW (typical corner, workload run), fed at its 24 M6 pin shapes; top not measured | lane sign-off, `signoff run signoff/ral_lane.toml` |
| SLVT share | 35% or less | 9.1% of the lane's cells; top not routed | lane run 12, `scripts/measure/slvt.tcl` |
| Scan shift | every chain | 8 of 8 lane chains on the routed netlist | lane run 12, `make scan-shift-ral_lane` |

Open items, each also in `signoff/pending` where the command judges it:

- The top's own logic is 55,455 cells against a size limit of 54,000. The
  tracking loop (about 23,800 cells) and the accumulator (about 10,000) are
  the largest parts left.
- The top's placement (run 14) misses setup by 295 ps. The lanes'
  correlation outputs reach the accumulator's add from up to 330 um away in
  one cycle (-295 ps), the DFE input stage is placed away from its west pins
  (-175 ps), and the leak shifter and a few loop and stream paths miss by 50
  to 117 ps. A register for the correlations at the accumulator and a
  region for the DFE west stage are the next changes.
- The top's global route (route run 10, on the earlier netlist) ends with
  about 6,000 of overflow in a 40 um column over the east accumulator SRAM,
  where lane 4's bus meets the east-west traffic to the centre. It needs a
  floorplan change before detailed routing. The top's clock figures are
  placement estimates that disagree by 160 ps between the two wire models,
  so its insertion and skew targets are open until it is routed. Its
  routing, GDS, sign-off, IR drop, SLVT share, flat timing and scan shift
  all wait for that.
- The routed lane has 32 pins of one 115-load net 5 ps over the 320 ps slew
  limit at the slow corner in sign-off's extraction. The flow's slew repair
  now keeps a 10% margin, which takes effect at the lane's next run.
- `make signoff` and `make handoff` have not run to the end, since the top
  has no routed database; their lane parts (`make lane-views`, the lane's
  sign-off and scan shift) have.
- RTL freeze is not declared, since the top's setup and size still need RTL
  changes.
- The top's flow SDC takes `hrst_n` to `ahb_hresp` and `ahb_hreadyout` out of
  timing with a written reason; sign-off's timing has not judged it.
- O2 of the design review (release within four cycles) has no port-level
  check and no flat timing yet; B1 and B2 wait for the top's routing.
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
| `make ral_top-cts`, `make ral_top-route`, `make ral_top-finish` | the top through clock tree, routing and GDS |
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
