# Catalina-RAL

Catalina-RAL is an eight-lane frequency-domain reference aligner and
canceller for a hub baseband chip. It takes the copies of eight co-sited
transmitters from their SerDes lanes (64b/66b, 16-bit I/Q at 245.76 Msps),
aligns each to the uplink receive stream in an overlap-save transform, and
subtracts their leakage from it. A tracking loop keeps each lane's gain, phase
and delay slope. It is built in ASAP7 at a 1.125 GHz core clock, as eight
hardened lane partitions (`ral_lane`) under a top (`ral_top`) with four SRAMs.

![routed top](doc/images/ral_top_6_final.png)

The top routed with its eight lanes and four SRAMs (740.448 x 223.02 um),
drawn from top run 24's final database (`build/top_final/eco3`). The
routed lane alone (92.016 x 126.9 um) is in
[doc/images/ral_lane_placed.png](doc/images/ral_lane_placed.png).

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the sizes in
[doc/sizing.rst](doc/sizing.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the project's own measurement
scripts in [doc/measurements.rst](doc/measurements.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The RTL is frozen at `8ac4d38`; every later change has a report, a review
finding or a failing test as its reason and is named in
[runs/](runs/README.rst). The latest five came from failing unit benches
(`b7a9ae6`, `992d897`, `d370307`): an accumulator window read that was
never served at the shortest block spacing, a residual block dropped in a
stall of two block periods, a deskew window longer than a waiting lane can
hold its marker, a deskew window longer than a joined lane's buffer can
hold behind its marker while J runs, and an SDC exception that left the
release of `hrst_n` untimed at the AHB response ports. The lane's RTL has
not changed since `0c3935b`.

The lane is signed off at main's RTL: lane run 13 with its slew ECO,
SIGNOFF PASS (26 checks), run again on the same database at `9caddba`
after the top's deskew unit changed ([record](runs/lane_route13_n16.rst)).

The top is laid out from this checkout as top run 24
([record](runs/top_route24_n16.rst)) and **signed off**: synthesis with the
RTL's memories mapped to flops named by word and bit, placement, the tree
aimed at the lanes' measured insertion, routing, and `make
ral_top-final`'s eight steps (a threshold-voltage ECO; a top ECO whose clock
settings name run 24's cells, and its route; a second threshold-voltage
step that may swap flops; the slew ECO; a second top ECO, judged on the
slew step's extraction, that splits clock leaves with far loads and delays
the FFT twiddle's failing accumulator registers; a third threshold-voltage
step; and the ECO's hold steps alone). Its whole sign-off (`signoff run
signoff/ral_top.toml -D results=build/top_final/eco3/ral_top/results -j 10
--record`, from `c091932`) ends SIGNOFF PASS with 29 checks passed: setup
+5.1 ps at SS, hold +8.6 ps at FF, clock slew 55.0 ps at TT, DRC (the
deck on 345 of the die's 1,725 windows, as sign-off draws them), LVS, IR
drop 0.73% / 0.69%, 198.6 mW, rtl, equivalence, gate-level simulation,
coverage and mutants among them. The core_clk insertion and skew that the
project measures itself still miss (open items).

The top before it, run 23, failed sign-off on the rtl check, because
synthesis had widened memories and named their flops after the widened
words; that is why the top was synthesized again ([record](runs/top_route23_n16.rst)).
The database signed off before the latest RTL changes, ECO 31 of top run
21 (SIGNOFF PASS from `6f6b3b7`, RTL of `52e78d7`), has its eight ECO steps
at `a01d65b`; those scripts stay in `flow/scripts/` and `scripts/` outside
the present build, since two of them name run 21's cells or repeat an RTL
change that main now has.

Figures below come from commit `c091932` (top run 24's final database,
`build/top_final/eco3`, and lane run 13) unless the row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Transform interval (workload) | 2.29 cycles or less | 2.2884 | bench, `signoff run --only lock,design,bench` |
| Bench against the reference model | 12 runs pass | 12 of 12 pass at main's RTL | same, both levels |
| Coverage, lines / branches | 90% | top 99.18% / 98.79%, lane 100% / 100%, at main's RTL | `signoff run --only coverage` ([testbench README](tb/README.rst)) |
| Mutants, all modules / control | 85% / 70% | top 26 of 30 / 18 of 20, lane 26 of 30 / 20 of 20, at main's RTL | `signoff run --only mutants`, and the whole runs |
| Outline | about 4:1 | 3.32:1 (740.448 x 223.02 um), missed: the lane came out 126.9 um tall at 58% utilization against the plan's 93 um, and the band needs 83.7 um for routing ([sizing](doc/sizing.rst)) | floorplan, `flow/ral_top/config.mk` |
| Lane utilization | 58% | 58.14% (lane run 13) | `scripts/measure/utilization.tcl` |
| core_clk insertion and skew over the top | 600 ps, 100 ps at SS with 5% OCV | missed: 656.7 ps and 204.4 ps on run 24's final database (`build/measure`; the latest sinks are the two r_buffer[0] registers that the second ECO gave a clock buffer of their own, the earliest a top register at 452.3 ps); 619.9 ps and 167.5 ps on routed run 24 before its final steps (`build/measure_run24`) | `scripts/measure/clocks_flat.tcl` |
| rclk insertion and skew | 350 ps, 80 ps | 210.0 ps, 25.6 ps at SS with the derate (lane run 13) | `scripts/measure/clocks.tcl` |
| Gray pointer delay and bit-to-bit skew | 800 ps, 200 ps | 105.8 ps, 20.3 ps write; 100.7 ps, 9.3 ps read (lane run 13) | `scripts/measure/gray.tcl` |
| Static IR drop | 1% lane, 2% top | lane 0.44% VDD / 0.41% VSS (run 13); top 0.73% / 0.69% (run 24's final database) | sign-off |
| SLVT share | 35% or less | lane 9.96% (run 13), top 8.72% (run 24's final database) | `scripts/measure/slvt.tcl` |
| Scan shift | every chain | lane 8 of 8 (run 13), top 79 of 79 with no mismatch (run 24's final database) | `make scan-shift-ral_top`, `make scan-shift-ral_lane` |
| Four-state simulation after reset | no control output unknown | 0 unknown in 2,000 samples at main's RTL | `make measure-xcheck` |

Open items, each also in `signoff/pending` where a check judges it:

- core_clk insertion (656.7 ps) and skew (204.4 ps) at SS with the 5% late
  derate miss 600 ps and 100 ps on run 24's final database (619.9 ps and
  167.5 ps on the routed top before its final steps; the second ECO's
  split of a long-wire clock buffer made two r_buffer[0] registers the
  latest sinks). Listed in `signoff/pending`.
- The top ECO judges the clock nets that it moves on placement estimates,
  which were off by up to 26 ps of hold against the routed result in both
  of run 24's ECO rounds; the hold ECO after the third threshold-voltage
  step repairs what remains, on extraction.
- The core_clk tree misses the skew target: the tree stage balances every
  branch within 12 ps of its target on placement estimates, but the routed
  trunk's long single-driver wires and the r_buffer and s0 gated trees
  spread the registers' arrivals further than the estimate shows (run 23's
  record); shorter trunk segments or a wide rule on the upper layers are
  the next change to the tree.
- The outline is 3.32:1 against about 4:1.
- `make signoff` has not run from a clean checkout in one call, and `make
  ral_top-final`'s ECO settings name run 24's cells (`wire31548` and
  `wire31549` among them, buffers that the flow's own repair named): a
  rebuild at other thread counts than the record's (10 for placement and
  tree, 12 for routing and the final steps, 8 for the first
  threshold-voltage step) places differently and needs them read again.
- The lane views hold only the nominal late path (see the integration
  notes); flat timing covers it.
- The surviving mutants stay in the figures; the butterfly's `line_first`
  reset is proved unable to change an output under the specification's
  reset (`tests/unit/mutants/run.sh`).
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

It runs the dates script's self-test, the proof of the surviving butterfly
mutant (`tests/unit/mutants/run.sh`), the release latency check of design
review O2 (`tests/unit/release/run.sh`), the unit benches of the alignment
buffer, the top's control units, the residual output and the deskew window,
`signoff run --only lock,design,bench` (and mutants) at both levels, the
lane through global placement with the flow's stops, the floorplan check
and its bad case, `signoff run --early` on both levels and the timing of
`hrst_n`'s release on the top's netlist (`tests/unit/constraints/run.sh`).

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
| `make ral_top-eco` | the clock branch (delay cells out, buffers far from their loads moved), slew, load and hold ECO on a routed top, then slew and setup by resizing, to a variant's GDS in `TOP_ECO` |
| `make ral_top-final` | the top's final database from the routed top in eight steps: the threshold-voltage ECO, a top ECO with run 24's clock settings (`TOP_FINAL_ECO_SETTINGS`) and its route, a threshold-voltage pass that may swap flops, the slew ECO, a second top ECO on the slew step's extraction (`TOP_FINAL_ECO2_SETTINGS`), a third threshold-voltage pass and the ECO's hold steps alone (`TOP_FINAL_ECO3_SETTINGS`), in `build/top_final`, the last in `build/top_final/eco3` (`make ral_top-final-eco`, `-slew`, `-eco2` and `-eco3` start at the second, fifth, sixth and eighth) |
| `make ral_top-vt` | the threshold-voltage ECO on a routed top (cells on failing setup paths to SL, on failing hold paths one flavour slower, no wire moved), to a variant's GDS in `TOP_VT` |
| `make lane-views` | the routed lane's LEF, GDS and Liberty at the slow, typical and fast corners, one corner a session, for the top |
| `make handoff` | the views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make signoff` | both levels to GDS and their final databases (the lane's ECO, the top's `ral_top-final`), then `signoff run` at each level, the own measurements and the scan shifts; fails if any of them fails |
| `make picture-top` | picture of the top's most advanced stage after placement |
| `make measure`, `make measure-bad` | the project's own measurements of the targets that sign-off does not make, and their planted failures |
| `make rebuild` | everything from a clean build folder |

A second run of a level can sit beside the first with `BUILD=folder`.

Steps are redone when their inputs change in content, not in date: the
outermost `make` first runs `scripts/content_dates.py`, which keeps each
tracked file's hash and date in `$(BUILD)/content_dates.json`, gives a file
with unchanged content its recorded date back and moves a changed file's
date past the recorded one. A checkout laid anew over a kept build folder
therefore redoes only what its changes reach. `python3
scripts/content_dates.py --self-test` checks the three cases (CI runs it);
with the restore taken out of a scratch copy it fails, as it must.

`build/` holds every generated file and is not committed. The reference
model's self-test is `python3 model/selftest.py`, and the unit tests are
under `tests/unit/`.
