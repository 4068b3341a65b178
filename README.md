# Reschen-RAW

Reschen-RAW is the read channel with read-after-write verification of an archival tape drive controller.
Four read lanes check every block that the drum's read heads recover against the copy of what its write head wrote, and the top distributes the copies, returns flagged blocks for rewrite and carries an AHB-Lite slave.
It is implemented on IHP SG13G2 under a 15-year long-life library grade, as the hardened partition `read_lane`, placed four times, inside the top `reschen_raw`.

<img src="runs/lp_top_routed.png" width="240" alt="routed top of release 1.2, run L16, with the four lanes in the south">

## Releases

What each release changed, and every release run, is in the [release notes](doc/release_notes.rst).
The chapters in `doc/` describe release 1.0, and the implementation chapter, design review and release notes cover every release; each later release's patch changes the other chapters in its copy.

| release | what it is | commit | sign-off configurations | sign-off state | last fresh-clone release run |
|---|---|---|---|---|---|
| 1.0 | first hand-off, 115 MHz | `91ee5cb` | `read_lane`, `reschen_raw` | SIGNOFF PASS under `--release` (T22, T30) | T30, of `bf8e9ca` |
| 1.1 | 1.0 with a metal-only ECO on the top (a write to a read-only register gets ERROR) | `86e1911` | `read_lane`, `reschen_raw`, `reschen_raw_eco1` | SIGNOFF PASS under `--release` (X4, T30) | T30, of `bf8e9ca` |
| 1.2 | 1.1's function with clock gates, 115 MHz | `b303691`, records `ed84d4e` | `read_lane_lp`, `reschen_raw_lp` | SIGNOFF PASS under `--release` (LR5) | LR5, of `b303691` |
| 2.0 | 125 MHz speed grade of 1.1 | `393bc36`, build inputs of `2a7b275` | `read_lane_125`, `reschen_raw_125` | SIGNOFF OPEN with its locked testbench, on `mutants` and the top's `levels`, which follows the lane (H8) | H8, of `2a7b275` |
| 2.0.1 | 2.0's layouts with a stronger testbench | `a32ea83` | `read_lane_125`, `reschen_raw_125` | SIGNOFF PASS under `--release` (H9, H12) | H12, of `22a08ae` |
| 3.0 | 1.2 in the controller's slot of 2,052.48 x 2,748.06 um, on 1.2's lane | `cabfbb5`, records `fb008dd` | `read_lane_lp`, `reschen_raw_compact` | SIGNOFF PASS under `--release` (K6, KR2) | KR2, of `cabfbb5` |

## Targets and results

Chip integration takes release 1.2 at 115 MHz, 2.0.1 at 125 MHz, or 3.0 at 115 MHz in the later controller's slot.
Release 1.2's figures are from the lane of run L5 (commit `98f91f4`), the top of L16 (`b303691`, signed off at `ed84d4e`) and the release run LR5.
Release 2.0.1's are from the lane of H6 (`c724880`), the top of H7 (`2a7b275`), the release run H9 (`a32ea83`) and the mutant draws M1 (`5bca544`).
Release 3.0's are from the lane of L5, the top of K6 (`cabfbb5`, signed off at `fb008dd`) and the release run KR2.
The [run table](runs/README.rst) links each run to its record.

| target | 1.2, 115 MHz | 2.0.1, 125 MHz | 3.0, 115 MHz |
|---|---|---|---|
| setup at slow_1p08V_125C, aged derates | lane +0.205, top +0.509, flat +0.565 ns (L5, L16, LR5) | lane +0.257, top +0.441, flat +0.441 ns (H6, H7) | lane as in 1.2, top +0.301, flat +0.266 ns (K6) |
| hold at slow and fast | lane +0.041, top +0.047, flat +0.039 ns, at fast (L5, L16, LR5) | lane +0.037, top +0.052, flat +0.028 ns, at fast (H6, H7) | lane as in 1.2, top +0.081, flat +0.040 ns, at fast (K6) |
| `hclk` 50 MHz, scan shift 25 MHz | met in sign-off, 4 lane and 20 top chains shifted (L16, LR5) | met in sign-off, 4 and 20 chains shifted (H6, H7) | met in sign-off, 20 top chains shifted (K6) |
| transition limits, 0.9 ns data and 0.5 ns clock | met at every corner (L5, L16) | met at every corner (H6, H7) | met at every corner (K6) |
| one block per 640 cycles | 640 cycles (L5, L16) | 640 cycles at 8.0 ns (H6, H7) | 640 cycles (K6) |
| verify latency at most 50 cycles | 48 cycles worst (L16) | at most 49 cycles, held by the testbench (H9), and 49 worst over 384 seed runs at 8.695 ns | 48 cycles worst (K6) |
| utilization 56%, near square | 59.7% routed (LR5) | 56.0% placed, 59.6% routed (H6) | the lane of 1.2; the top's strip rows 42.6% used (K6) |
| top near 1.6:1 (3.0: the slot, 2,052.48 um wide, at most 2,750 um high), channels at most 35 um, release 1.0's pins | 2,052.48 x 3,284.82 um, `frozen` passes on ports, pins, pin order and outline (L16), level checks pass (LR5) | the same (H7), channels 34.56 and 34.02 um (H6) | 2,052.48 x 2,748.06 um in 723 rows, `frozen` passes on ports and pin order, level checks pass (K6) |
| IR drop, 1.5% in each level | lane 0.06%, top 0.11% (L5, L16) | lane 0.07%, top 0.13% (H6, H7) | top 0.12% (K6) |
| trunks on Metal4 and Metal5 at double width | every trunk segment at 0.40 um or more (L5, L16) | the same (H6, H7) | the same (K6) |
| die area goals, lane 1,038,000 um2 and top 6,880,000 um2 (5,650,000 um2 for 3.0) | lane 1,032,437 um2, top 6,742,027 um2 (L5, L16) | lane 1,024,846 um2, top 6,742,027 um2 (H6, H7) | top 5,640,338 um2 (K6) |
| power on the `workload` run | lane 10.2986 mW against 12.68, top 46.909 mW against 71.43, own part 5.7147 mW against 20.69, replay window at 70.0%, 56.9% and 24.0% of release 1.1's against 85% (L5, L16) | no target | top 46.868 mW, own part 5.6742 mW against 1.2's 5.7147, not a target (K6) |
| function | release 1.1's in 396 lockstep runs (LR5), 14 changed modules proved (`make lockstep-formal`) | every bench run passes at 8.0 ns (H9) | release 1.2's RTL and bench (`make same-design`) |
| mutants, 26 of 30 and 14 of 20 | lane 26 and 19, top 30 and 20 (L5, L14) | lane 29 and 20, top 29 and 20 (M1) | top 30 and 20 (K6) |
| other sign-off checks | pass at both levels (L5, L16) | pass at both levels, coverage 100% (H9) | pass (K6) |

## What is open

`tb/pending` lists three mutants that no short run can show, under keys of the project's own (verification chapter, Surviving mutants).
The mutant bars are met without them.

- `mutant-read_lane-2`: bit 1 of the framer's `track_pairs` stuck at 0 survives in `read_lane`, because the count only takes 0 to 5, where its comparison with 5 is unchanged.
- `mutant-read_lane_125-2`: the same mutant survives in `read_lane_125` for the same reason.
- `mutant-reschen_raw_125-12`: bit 25 of a lane's `FLAGGED` count held at 0 survives in `reschen_raw_125`, since only the 33,554,432nd flagged verdict would show it.

These weaknesses are listed:

- The top's design repairs after the antenna repair on global routes stop on `EST-0104`, its final ECO repairs hold alone, and flat hold at fast is +0.012 ns in releases 1.0 and 1.1 (implementation chapter, Not covered yet).
- The kit's antenna deck made strict runs by hand on the tops of 1.2 and 3.0, outside the release runs ([Release 1.2 power recovery](runs/power_1_2.rst), The strict antenna deck and L16).
- Release 3.0's final ECO sizes up the last slew misses, which the repairs after the antenna repair leave ([Release 3.0 compact top](runs/compact_3_0.rst), Closure).
- `make top-check` fails on every top at placement, since the centre channel's VDD strap is made whole only in the final stage.
- `reschen_raw_compact` names release 1.2's RTL and bench (`make same-design`), so CI runs its bench, mutants and coverage on `reschen_raw_lp`, and only `lock`, `design` and the early run on it.
- The proof of release 1.2's `rewrite_output` compares its bank address and data only while their bank is used, a rule that is not proved (verification chapter of release 1.2's copy, Release 1.2).
- The testbench misses the mutant bar in one seed draw of `reschen_raw_125`, and covers some rules only in part ([Release 2.0.1: the bench](runs/bench_2_0_1.rst), Weaknesses and what was not run).
- No tool reads the hand-off's STIL file or checks the top's abstract and Liberty views, and its timing at fast rests on the flow's extraction (hand-off chapter, Not checked and open).

## Tools

The project needs Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3 with NumPy, and the Debian package `rumur` for the protocol models.
The sign-off is the installed command `signoff`, configured in `signoff/`, and only its SIGNOFF PASS counts as signed off.

## Commands

- `make ci` runs the checks of every landing, as `.ci/run` calls them.
- `make signoff` rebuilds releases 1.0 and 1.1 from a clean checkout, signs off their three configurations and runs the own checks (hours, outside CI).
- `make fresh-signoff RELEASE=1.1|1.2|2.0|3.0` runs a release's sign-off in a fresh clone beside the checkout, judged by the release bars.
- `make handoff` builds the hand-off views of release 1.1 in `build/handoff` (`HANDOFF_RELEASE=1.0` for release 1.0).
- `make eco-src` makes release 1.1's copy in `build/eco1/src`; `make eco-layout eco-gds eco-checks` builds and checks the ECO.
- `make grade-TARGET` runs a target in release 2.0's copy `build/g125` (`grade-handoff`), and `make signoff-grade` signs it off.
- `make lp-TARGET` runs a target in release 1.2's copy `build/lp12` (`lp-handoff`), and `make signoff-lp` signs it off.
- `make compact-TARGET` runs a target of that copy on release 3.0's top (`compact-top-final`, `compact-handoff`), and `make signoff-compact` signs release 3.0 off.

`make help` lists the other targets.
