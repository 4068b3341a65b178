# Reschen-RAW

Reschen-RAW is the four-lane helical-scan read channel with read-after-write verification of an archival tape drive controller.
Each of four read lanes equalizes its read head's samples, detects them with two interleaved PR4 Viterbi detectors, frames and decodes the 8b/10b sync blocks, and compares every block with the copy of what its write head wrote.
The top distributes the written copies, returns every flagged block for rewrite, and carries an AHB-Lite slave for thresholds and counters.
It is implemented on IHP SG13G2 at 115 MHz under a 15-year long-life library grade, as four hardened `read_lane` partitions and the `reschen_raw` top.

<img src="runs/top_routed.png" width="200" alt="routed top with the four lanes in the south"> <img src="runs/lane_routed.png" width="200" alt="routed lane with its two SRAMs">

Both levels are signed off on the final RTL. The release run T21 (`make signoff` in a fresh clone of commit `15e8ab6` beside the checkout, 8 threads) rebuilt both levels from the RTL to GDS with the fix of the design review's finding F8 and the spare cells, and every check passed but sign-off's comparison with the figures on record, which still held T18's. Sign-off with `--record` on T21's files then gave SIGNOFF PASS at both levels and wrote `runs/signoff.csv`: `read_lane` (run R6) with setup +0.267 ns at slow and hold +0.019 ns at fast, and `reschen_raw` with setup +0.338 ns at slow, hold +0.065 ns at fast, no pin over a transition, load or fanout limit, routing, DRC, LVS and antennas clean and 0.12% of IR drop. Every own check passes: the trunk report at both levels, the scan shift through all 20 chains, the four-state reset simulation, flat timing (setup +0.381 ns at slow, hold +0.012 ns at fast) and the level checks. `signoff/pending` is empty. The RTL is frozen at commit `11a3b55`, which changed the lane's track start from `9af2420` because `equalizer` failed for 9 of 30 seeds other than its own (finding F8); a later RTL change needs a reason from a report, a review or a failing test, given in its commit and run record.

## Release 1.0

Release 1.0 is commit `91ee5cb`. The release run T22 (`make signoff` in a fresh clone of `91ee5cb` beside the checkout, 8 threads) gave SIGNOFF PASS at both levels with `lock` and the recorded figures compared, every own check passed, and `make handoff` built the hand-off in `build/handoff` (manifest and timing excerpt in `runs/handoff_manifest.txt` and `runs/handoff_timing.txt`). T22 took the build folder of T21, whose flow inputs are the same in content, so its layout is T21's, built from the RTL by `make signoff` in a fresh clone of `15e8ab6`; every figure in this README is from T21's layout, and its sign-off figures repeat in T22. `signoff run --release` passes at both levels on T22's files. Nothing is open in `signoff/pending`, and the weaknesses that remain are listed in the implementation chapter under Not covered yet and in `doc/release_notes.rst`. `make signoff` in a clean checkout of the release commit rebuilds every figure from the RTL in about 90 minutes on 8 threads.

## Targets

Each figure names its run (records in `runs/`, bench runs by `+test=` name).

| target | specification | measured | run |
|---|---|---|---|
| channel clock | 115 MHz (8.695 ns) at slow_1p08V_125C with aged derates | lane +0.267 ns; top +0.338 ns, flat +0.381 ns | R6, T21 |
| AHB clock | 50 MHz, asynchronous | met, every hclk path of the top | T21 |
| hold, slow and fast corners | no violation | lane met, +0.019 ns at fast; top met, +0.065 ns at fast, flat +0.012 ns | R6, T21 |
| throughput | one block per 640 cycles per lane | 640 cycles between verdicts | bench `workload` |
| verify latency | at most 50 cycles | 48 cycles worst over twelve runs, and no run over 50 in 384 runs of the seed sweep | bench `gaps`, sweep B2 |
| partition utilization | 56% near square | floorplan 56.1% on the placed netlist, 59.4% routed (the placer's buffers 12,799 um2, clock tree 14,903 um2, design and hold repair 5,788 um2); core 994.56 x 1,009.26 um | R6 |
| top outline | near 1.6:1, channels at most 35 um | 2,052.48 x 3,284.82 um, channels 34.56 and 34.02 um | T21 |
| transition limits | 0.9 ns data, 0.5 ns clock | lane met; top met at every corner | R6, T21 |
| clock trunks | Metal4 and Metal5 at double width | lane: 782 trunk segments on Metal4 and Metal5 at 0.40 um or more, 541 pin escapes on Metal2 and Metal3 within 20 um of a pin, none elsewhere; top: 877 trunk segments on Metal4 and Metal5 at 0.40 um or more, 272 pin escapes on Metal2 and Metal3 within 20 um of a pin, none elsewhere | R6, T21 |
| static IR drop | 3% per rail, 1.5% in each level | lane 0.06%; top 0.12% | R6, T21 |
| lane size | about 17,000 cells with TAPS 3 to 7 | 15,621 cells synthesized at TAPS 7, 18,571 placed after routing | R6 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` in CI |
| mutants | 26 of 30 and 14 of 20 caught | lane 26 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | sign-off `mutants` in CI |
| die area goals | lane at most 1,038,000 um2, top at most 6,880,000 um2 | lane 1,004.16 x 1,024.38 um (1,028,641 um2), top 6,742,027 um2 | R6, T21 |
| spare cells | about 1% of each level's cells | lane 17 groups (153 logic cells, 2,653 um2), top 28 groups (252 logic cells, 4,369 um2) | R6, T21 |

## Layout

`read_lane` has one SRAM along its north edge and one mirrored along its south edge, both flush with the west edge, with the logic between them in data-flow order and a 200 um corridor on the east side.
The top places the four lanes in a 2x2 cluster in the south with 35 um channels and its own logic and two SRAMs in a strip across the north.
The south lanes' buses cross over the north lanes on TopMetal1, and the centre channel between the north lanes holds no cells but the clock buffers at the lanes' clock pins.
The documents in `doc/` describe the design: `specification.rst`, `interface.rst` (ports, buses, registers, resets), `implementation.rst` (floorplan, grid, clocking, flow, own checks), `integration.rst`, `handoff.rst` (the hand-off views), `verification.rst`, `reference_model.rst`, `protocol_model.rst` and `design_review.rst`.

## Tools

The project needs the machine's EDA tools on `PATH` (Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the sign-off command `signoff`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.
The protocol models need the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of every landing, as `.ci/run` calls it (about 8 minutes from a clean checkout): the model's self-check, the cases regenerated and compared, the bench's bad-input test, every bench run over seeds 2 to 4 and the sweep's bad-input test, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane through global placement with its constraint, macro and supply checks, the floorplan check and its bad-input test, the top's synthesis, and `signoff run --early` at both levels |
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, `signoff run` at each level and the project's own checks; hours, outside CI; only SIGNOFF PASS at both levels and every own check passing counts |
| `make handoff`, `make handoff-record` | both routed levels' database, DEF, GDS, netlists, SPEF, LEF and Liberty at three corners, SDC resolved by mode and corner and checked alone, aged-corner timing reports of each level and flat, trunk reports, STIL scan chains and a manifest in `build/handoff` (`doc/handoff.rst`, about 2.5 minutes); `handoff-record` writes the manifest and a timing excerpt to `runs/` |
| `make bench`, `make bench-fails` | all testbench runs in Verilator, and the bench failing on a wrong expectation |
| `make bench-seeds` | every testbench run over seeds 1 to 32 (384 runs, about a minute on 8 jobs), outside CI; CI runs seeds 2 to 4 (`bench-seeds-ci`) and shows the sweep counting failures (`bench-seeds-fails`) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the rewrite protocol (outside CI) |
| `make lane-final lane-gds lane-routed-views` | the lane's clock tree, routing, final database, GDS and its views for the top |
| `make top-final top-gds` | the top's clock tree, routing, final database and GDS; the final stage first runs the hold ECO `route_eco.tcl` on the final extraction (`ROUTE_ECO=1`, with its design repair off, `ROUTE_ECO_DESIGN=0`), then joins the centre channel's VDD strap (`grid_bridge.tcl`) |
| `make top-hotspot-eco`, `make top-timing-eco` | two ECOs on the routed top, trials outside the flow whose results `runs/top_routed.rst` gives; each rewrites `detail_route.odb` |
| `make lane-trunks top-trunks` | the trunk report of each level, which fails on a trunk segment off Metal4 and Metal5 or under double width (`lane-trunks-fails` shows it failing) |
| `make scan-shift`, `make reset-xcheck` | the scan shift simulation through every chain and the four-state reset simulation (`-fails` targets show each failing) |
| `make flat-timing`, `make level-checks` | flat timing across the hierarchy in sta, and utilization, channels and clock arrival between the levels (`-fails` targets show each failing) |
| `make routed-images` | pictures of both routed levels from their GDS |

`build/` may be a link to a cache outside the checkout. Every result is rebuilt from committed files, and a stage reruns when the content of its scripts, settings or constraints changes. The release runs T17 and T18 rebuilt the top of run T16 with the same DEF and sign-off figures, so both levels repeat from a clean checkout at a fixed thread count (eight).
