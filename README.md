# Catalina-RAL

Catalina-RAL is an eight-lane frequency-domain reference aligner and
canceller for a hub baseband chip. It takes the copies of eight co-sited
transmitters from their SerDes lanes (64b/66b, 16-bit I/Q at 245.76 Msps),
aligns each to the uplink receive stream in an overlap-save transform, and
subtracts their leakage from it. A tracking loop keeps each lane's gain, phase
and delay slope. It is built in ASAP7 at a 1.125 GHz core clock, as eight
hardened lane partitions (`ral_lane`) under a top (`ral_top`) with four SRAMs.

![placed lane](doc/images/ral_lane_placed.png)

The lane at global placement (run 6, 92.016 x 115.56 um). The top with its
eight lanes and four SRAMs, placed in run 7 (740.448 x 189.0 um), is
in [doc/images/ral_top_placed.png](doc/images/ral_top_placed.png).

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the sizes in
[doc/sizing.rst](doc/sizing.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. Both levels are synthesized at full size
and the lane is placed with its scan chains; routing, clock trees and the views
for hand-off are not done yet. The figures below come from commit
`31db9cc` unless a row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Transform interval (workload) | 2.29 cycles or less | 2.2884 | bench, `signoff --only lock,design,bench,mutants` |
| Bench against the reference model | 12 runs pass | 12 of 12 pass, 8.5 s | bench at N = 16 |
| Mutants, all modules / control | 85% / 70% | 76.7% / passed at both levels | same signoff runs |
| Block length | 16 to 64 | 16 | [trial synthesis](runs/trial_synthesis_n32.rst) |
| Lane cells | 27,000 planned, 81,000 size limit | 41,755 (5,671 um2) | lane run 6 synthesis |
| Top own logic cells | 18,000 planned, 54,000 size limit | 67,370 with buffers (86,132 before) | [top size](runs/top_size_n16.rst), commit `05e28bb` |
| Lane placed WNS, slow corner | -45 ps or better | 0 (worst +70.5 ps), hold +8.6 ps, at global placement | [lane run 6](runs/lane_timing_n16.rst) |
| Top placed WNS, slow corner | -45 ps or better | -696.3 ps, TNS -2,974 ns, an estimate on the lane's views; the misses are in the top's own logic | [top run 7](runs/top_place_n16.rst) |
| Lane utilization | 58% | 58.2% (6,134 um2 in 10,534 um2 of core) | lane run 6, `make check-floorplan` |
| Worst lane crossing (Gray bound) | 800 ps | 618 ps at placement | lane run 6 |
| core_clk insertion and skew | 600 ps, 100 ps | not measured, no clock tree yet | |
| rclk insertion and skew | 350 ps, 80 ps | not measured, no clock tree yet | |
| Gray pointer delay and skew on the routed database | 800 ps, 200 ps | not measured, not routed | |
| Static IR drop | 1% lane, 2% top | not measured | |
| SLVT share | 35% or less | 15.3% of the lane's synthesized cells | lane run 6 synthesis |

Open items, each also in `signoff/pending` where the command judges it:

- The top's own logic is 67,370 cells against a size limit of 54,000. The
  tracking loop (33,600 cells synthesized alone, of which its update queue is
  about 4,600 and its 16 sum adders about 5,800) and the accumulator's eight
  leak units (about 7,000) are the largest parts left.
- The top's placed timing is not yet measured in earnest: the lane abstract
  must be written from a placed lane, and the scan-enable net needs its tree.
  Timing-driven global placement of the top stops with RSZ-2008, and the
  flow's stop after global placement fires on 72 endpoints that the abstract
  leaves unconstrained (the lanes' scan outputs and `rrst_n`).
- The top's own logic is 80,606 cells against a size limit of 54,000. The
  tracking loop's sums and the combiner's flop D and R buffers are the place
  to cut next.
- The top's placement misses setup by 696 ps at 9,167 endpoints, all in its
  own logic: a ripple-carry drop counter behind `resid_tready`, wide data
  selected by single flops (`load_leak`, `d_read`), the tracking loop's
  products, and the release hop from lane 7 into `u_deskew`'s counters. They
  wait for the RTL reduction; the flow runs through on the committed
  netlist.
- Mutants: 23 of 30 caught at each level (26 needed); the survivors are
  listed in `signoff/pending`. Four of the top's earlier survivors cannot be
  reached from the ports (the bench's README says why).
- Scan chains are stitched in both levels' flows, and the lane's pass the
  shift simulation on its placed netlist. The top's flow stops at global
  placement on the lanes' `rrst_n` pins before it writes a database, so its
  78 chains were shifted on a copy stitched by hand from its pin-placed
  database with `scripts/scan_shift.sh`, as `make scan-shift-ral_top` runs it:
  all pass, in 75 minutes and 6.1 GB in Icarus (in Verilator too).
  No shift has been run through a clock tree or a routed netlist.
- No clock tree, routing, GDS, hand-off views or sign-off run yet.
- O2 of the design review (release within four cycles) has no port-level
  check and no flat timing yet; B1 and B2 wait for the top's routing and the
  top floorplan check.
- The loop's answer is biased by a residual delay after BULK_DELAY (about
  20 to 26 dB of cancellation for one or two samples, 50 dB at zero), as the
  specification notes.
- N = 32 and 64 need `INVERSE_LAG` = 3, and N = 32 two products a cycle
  in the tracking loop, before they are used; only N = 16 is built and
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
| `make rebuild` | everything from a clean build folder |

`build/` holds every generated file and is not committed. The reference
model's self-test is `python3 model/selftest.py`, and the unit tests are
under `tests/unit/`.
