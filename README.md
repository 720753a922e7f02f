# Catalina-RAL

Catalina-RAL is an eight-lane frequency-domain reference aligner and
canceller for a hub baseband chip. It takes the copies of eight co-sited
transmitters from their SerDes lanes (64b/66b, 16-bit I/Q at 245.76 Msps),
aligns each to the uplink receive stream in an overlap-save transform, and
subtracts their leakage from it. A tracking loop keeps each lane's gain, phase
and delay slope. It is built in ASAP7 at a 1.125 GHz core clock, as eight
hardened lane partitions (`ral_lane`) under a top (`ral_top`) with four SRAMs.

![routed lane](doc/images/ral_lane_placed.png)

The lane routed (run 11, 92.016 x 126.9 um). The top with its
eight lanes and four SRAMs, placed in run 9 (740.448 x 200.34 um), is in
[doc/images/ral_top_placed.png](doc/images/ral_top_placed.png).

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the sizes in
[doc/sizing.rst](doc/sizing.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the project's own measurement
scripts in [doc/measurements.rst](doc/measurements.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. Both levels are synthesized at full size
with scan chains stitched by location. The lane has its clock trees, is
routed with no detailed-route violation and has a GDS; its views for the top
and its full sign-off run are not done yet. The top is placed on the lanes' views but
misses setup by 580 ps and is 16% over its size limit. The mutant figures
come from commit `f47c085`, the bench and top figures from `fc62c38`; the lane's flow figures come from run
11, started at `eb8bb5c`, whose lane RTL and flow settings are those of
`f47c085`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Transform interval (workload) | 2.29 cycles or less | 2.2884 | bench, `signoff run --only lock,design,bench` |
| Bench against the reference model | 12 runs pass | 12 of 12 pass, about 11 s | same |
| Mutants, all modules / control | 85% / 70% | lane 26 of 30 / 19 of 20, pass; top 25 of 30 (83.3%) / 17 of 20 | `signoff run --only mutants` at both levels |
| Block length | 16 to 64 | 16 | [trial synthesis](runs/trial_synthesis_n32.rst) |
| Lane cells | 27,000 planned, 81,000 size limit | 41,233 synthesized (5,611 um2) | lane run 11 |
| Top own cells | 18,000 planned, 54,000 size limit | 62,475 synthesized (86,132 at first, 61,798 before the timing rework) | [top size](runs/top_size_n16.rst), [top run 13](runs/top_rtl_timing_n16.rst) |
| Lane WNS, slow corner | -45 ps or better | routed: +26.0 ps setup, functional hold met (signoff slack); shift mode misses hold by 204 ps and removal by 219 ps | [lane run 11](runs/lane_route_n16.rst) |
| Top placed WNS, slow corner | -45 ps or better | -579.6 ps (TNS -400.1 ns), an estimate on the lanes' views | [top run 13](runs/top_rtl_timing_n16.rst) |
| Lane utilization | 58% | 57.5% routed (6,657 um2 in 11,573 um2 of core) | lane run 11, `scripts/measure/utilization.tcl` |
| core_clk insertion and skew in the lane | within the 600 ps and 100 ps of the whole | 260.4 ps, skew 30.2 ps at the slow corner, extracted | routed lane run 11, `scripts/measure/clocks.tcl` |
| rclk insertion and skew | 350 ps, 80 ps | 256.4 ps, skew 53.1 ps at the slow corner, extracted | same |
| core_clk insertion and skew over the top | 600 ps, 100 ps | after the tree, placement estimate: 604.0 ps, skew 83.9 ps with clock wires at M5's resistance (the flow's estimate); 762.6 ps, 183.8 ps with the platform's stock estimate; no routed figure | [top run 10](runs/top_route_n16.rst), `scripts/measure/clocks.tcl` |
| Gray pointer bit-to-bit skew | 200 ps | 22.2 ps write pointer, 9.7 ps read pointer (delays up to 103 ps), extracted | routed lane run 11, `scripts/measure/gray.tcl` |
| Static IR drop | 1% lane, 2% top | not measured | |
| SLVT share | 35% or less | 9.3% of the lane's cells | lane run 11, `scripts/measure/slvt.tcl` |

Open items, each also in `signoff/pending` where the command judges it:

- The top's own logic is 62,475 cells against a size limit of 54,000, after
  three rounds of reduction. The tracking loop (about 29,400 cells alone)
  and the accumulator's eight leak units are the largest parts left.
- The top's placement (run 13) misses setup by 580 ps, all in its own
  logic: the accumulator's `load_leak` select and the tracking loop's sums
  (TNS -353 ns of -400 ns), then the DFE input stage, which is placed away
  from the west pins (-177 ps), and the release hop from lane 7 into the
  deskew's central register (-147 ps). Synthesis maps adders as carry
  ripples against the full 888.9 ps period, which leaves every adder stage
  near the period. Global placement ends at a weighted congestion of 1.12
  around the accumulator SRAMs, where the lane buses meet.
- Mutants at the top: 25 of 30 (26 needed). The five survivors change
  nothing at any port, as the bench's README works out; a better test is
  still owed for each. Two control survivors in the tracking loop's
  register-write slot show that no run makes an AHB write meet a loop write.
- The routed lane (run 11) misses hold (171 endpoints, -204 ps, SerDes
  inputs) and removal (-219 ps, the reset bypass) in the shift mode, since
  the flow repairs hold with the functional SDC only. It has no hand-off
  views and no full sign-off run yet (slack, clocks and routing were run); the slow-corner clock, Gray and utilization figures above are the
  project's own scripts on its extracted database.
- The top's global route (run 10) ends with about 6,000 of overflow in a
  40 um column over the east accumulator SRAM and the rows below it, where
  lane 4's bus meets the east-west traffic to the centre. It needs a
  floorplan change before detailed routing. The top's clock figures are
  placement estimates that disagree by 160 ps between the two wire models,
  so the insertion and skew targets are open until the top is routed.
- The top's flow SDC takes `hrst_n` to `ahb_hresp` and `ahb_hreadyout` out of
  timing with a written reason; sign-off's timing has not judged it.
- The scan shift simulation has passed on the placed lane and on a
  hand-stitched copy of the earlier top; no shift has run through a clock
  tree or a routed netlist.
- O2 of the design review (release within four cycles) has no port-level
  check and no flat timing yet; B1 and B2 wait for the top's routing.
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
| `make scan-shift-ral_lane`, `make scan-shift-ral_top`, `make scan-shift-bad` | scan shift through every chain of a placed level, and its planted failure |
| `make ral_lane-finish` | the lane through clock tree, routing and GDS |
| `make ral_top-cts`, `make ral_top-route`, `make ral_top-finish` | the top through clock tree, routing and GDS |
| `make picture-top` | picture of the top's most advanced stage after placement |
| `make measure`, `make measure-bad` | the project's own measurements of the targets that sign-off does not make, and their planted failures |
| `make rebuild` | everything from a clean build folder |

A second run of a level can sit beside the first with `BUILD=folder`.

`build/` holds every generated file and is not committed. The reference
model's self-test is `python3 model/selftest.py`, and the unit tests are
under `tests/unit/`.
