# Reschen-RAW

Reschen-RAW is the four-lane helical-scan read channel with read-after-write verification of an archival tape drive controller.
Each of four read lanes equalizes its read head's samples, detects them with two interleaved PR4 Viterbi detectors, frames and decodes the 8b/10b sync blocks, and compares every block with the copy of what its write head wrote.
The top distributes the written copies, returns every flagged block for rewrite, and carries an AHB-Lite slave for thresholds and counters.
It is implemented on IHP SG13G2 at 115 MHz under a 15-year long-life library grade, as four hardened `read_lane` partitions and the `reschen_raw` top.

<img src="runs/top_placed.png" width="200" alt="placed top with the four lanes in the south"> <img src="runs/lane_routed.png" width="200" alt="routed lane with its two SRAMs">

The design is **not signed off**. The `read_lane` partition is routed and passes every check of its whole sign-off run (run R1). The top is placed at full size on the placed lane's views, and its clock tree, routing, GDS and sign-off run are the next work. Every open item is listed in `signoff/pending`.

## Targets

Figures are from commit `6c05f03`, and each names its run (records in `runs/`, bench runs by `+test=` name).

| target | specification | measured | run |
|---|---|---|---|
| channel clock | 115 MHz (8.695 ns) at slow_1p08V_125C with aged derates | lane +0.290 ns routed and extracted; top +0.042 ns after placement, ideal clocks | R1, P3 |
| AHB clock | 50 MHz, asynchronous | met after placement (worst hclk path +9.0 ns) | P3 |
| hold, slow and fast corners | no violation | lane +0.156 / +0.034 ns; top not measured | R1 |
| throughput | one block per 640 cycles per lane | 640 cycles between verdicts | bench `workload` |
| verify latency | at most 50 cycles | 48 cycles worst over twelve runs | bench `gaps` |
| partition utilization | 56% near square | 55.9% at floorplan, 57.7% placed, 994.56 x 997.92 um core | P1 |
| top outline | near 1.6:1, channels at most 35 um | 2,052.48 x 3,284.82 um, channels 34.56 and 34.02 um | P3 |
| transition limits | 0.9 ns data, 0.5 ns clock | lane meets them in the electrical check; top not routed | R1 |
| clock trunks | Metal4 and Metal5 at double width | lane: 839 trunk segments on Metal4 and Metal5 at 0.40 um or more, 581 pin escapes on Metal2 and Metal3 within 20 um of a pin | R1 |
| static IR drop | 3% per rail, 1.5% in each level | lane 0.08%; top not measured | R1 |
| lane size | about 17,000 cells with TAPS 3 to 7 | 15,492 cells at TAPS 7 | S2 |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 19 of 20 at both levels | sign-off `mutants` in CI |

## Layout

`read_lane` has one SRAM along its north edge and one mirrored along its south edge, both flush with the west edge, with the logic between them in data-flow order and a 200 um corridor on the east side.
The top places the four lanes in a 2x2 cluster in the south with 35 um channels and its own logic and two SRAMs in a strip across the north.
The documents in `doc/` describe the design: `specification.rst`, `interface.rst` (ports, buses, registers, resets), `implementation.rst` (floorplan, grid, clocking, flow), `integration.rst`, `verification.rst`, `reference_model.rst`, `protocol_model.rst` and `design_review.rst`.

## Tools

The project needs the machine's EDA tools on `PATH` (Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the sign-off command `signoff`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.
The protocol models need the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of every landing, as `.ci/run` calls it (about 7 minutes from a clean checkout): the model's self-check, the cases regenerated and compared, `signoff run --only lock,design,bench,mutants` at both levels, the lane through global placement with its constraint, macro and supply checks, the floorplan check and its bad-input test, the top's synthesis, and `signoff run --early` at both levels |
| `make bench` | all testbench runs in Verilator |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the rewrite protocol (outside CI) |
| `make lane-place`, `make top-place` | each level through detailed placement, a database after every stage |
| `make lane-views` | the lane's abstract and one-corner timing views for the top |
| `make lane-final lane-gds lane-trunks` | the lane's clock tree, routing, final database, GDS and trunk report |

`build/` may be a link to a cache outside the checkout. Every result is rebuilt from committed files.
