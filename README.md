# Reschen-RAW

Reschen-RAW is the read channel with read-after-write verification of an archival tape drive controller.
Four read lanes check every block that the drum's read heads recover against the copy of what its write head wrote, and the top distributes the copies, returns flagged blocks for rewrite and carries an AHB-Lite slave.
It is implemented on IHP SG13G2 under a 15-year long-life library grade, as the hardened partition `read_lane`, placed four times, inside the top `reschen_raw`.

<img src="runs/repaired_1_4_top_routed.png" width="240" alt="routed top of release 1.4, run N6, with the four lanes in the south">

## Releases

What each release changed, and every release run, is in the [release notes](doc/release_notes.rst).
The chapters in `doc/` describe release 1.0, and the implementation chapter, design review and release notes cover every release; each later release's patch changes the other chapters in its copy.
Releases 1.0 to 3.0 carry three faults that the repaired releases mend (design review, G1 to G3): a block whose valid ID names another copy could be judged against the due head copy, a stall of `rw_ready` dropped the data of flagged blocks, and a `DISTANCE` of 4074 or more disabled the time-out.
Releases 1.0 to 3.1 carry a fourth, which releases 1.4, 2.2 and 3.2 mend (design review, J1): a block whose ID cannot be read could pass against the due head copy that it took at its start, so a copy that never reached tape was counted as verified.

| release | what it is | commit | sign-off configurations | sign-off state | last fresh-clone release run |
|---|---|---|---|---|---|
| 1.0 | first hand-off, 115 MHz | `91ee5cb` | `read_lane`, `reschen_raw` | SIGNOFF PASS under `--release` (T22, T30) | T30, of `bf8e9ca` |
| 1.1 | 1.0 with a metal-only ECO on the top (a write to a read-only register gets ERROR) | `86e1911` | `read_lane`, `reschen_raw`, `reschen_raw_eco1` | SIGNOFF PASS under `--release` (X4, T30) | T30, of `bf8e9ca` |
| 1.2 | 1.1's function with clock gates, 115 MHz | `b303691`, records `ed84d4e` | `read_lane_lp`, `reschen_raw_lp` | SIGNOFF PASS under `--release` (LR5) | LR5, of `b303691` |
| 2.0, 2.0.1 | 125 MHz speed grade of 1.1, and its layouts with a stronger testbench | `393bc36`, `a32ea83` | `read_lane_125`, `reschen_raw_125` | 2.0.1: SIGNOFF PASS under `--release` (H9, H12) | H12, of `22a08ae` |
| 3.0 | 1.2 in the controller's slot of 2,052.48 x 2,748.06 um, on 1.2's lane | `cabfbb5`, records `fb008dd` | `read_lane_lp`, `reschen_raw_compact` | SIGNOFF PASS under `--release` (K6, KR2) | KR2, of `cabfbb5` |
| 1.3, 2.1 | 1.2 and 2.0.1 with the repairs of G1 to G3 | `6bdb46b` | as 1.2 and 2.0 | SIGNOFF PASS (F9, F16; F2, F17) | none |
| 3.1 | 3.0 with those repairs, on 1.3's lane | `45467ae`, records `e8b4331` | `read_lane_lp`, `reschen_raw_compact` | SIGNOFF PASS (F9, F22); its trunk report and level checks fail | none |
| 1.4 | 1.3 with the repair of J1, 115 MHz | `b37a712` | `read_lane_lp`, `reschen_raw_lp` | SIGNOFF PASS under `--release` (NR1, which rebuilt N5 and N6) | NR1, of `7e68b54` |
| 2.2 | 2.1 with the repair of J1, 125 MHz | `35ae17a` | `read_lane_125`, `reschen_raw_125` | SIGNOFF PASS (N4, N7) | none |
| 3.2 | 3.1 with the repairs of J1 and J2, on 1.4's lane | `8ed1018` | `read_lane_lp`, `reschen_raw_compact` | SIGNOFF PASS (N5, N10) | none |

## Targets and results

Chip integration takes release 1.4 at 115 MHz, 2.2 at 125 MHz, or 3.2 at 115 MHz in the later controller's slot.
The figures are from the sign-off runs of the lanes N5 and N4 and the tops N6, N7 and N10 with `--record`, and from the own checks on them ([repaired releases 1.4, 2.2 and 3.2](runs/repairs_1_4.rst)).
The [run table](runs/README.rst) links each run to its record; the release notes keep the figures of the earlier releases.

| target | 1.4, 115 MHz | 2.2, 125 MHz | 3.2, 115 MHz |
|---|---|---|---|
| setup at slow_1p08V_125C, aged derates | lane +0.177, top +0.512, flat +0.472 ns | lane +0.264, top +0.272, flat +0.281 ns | lane as in 1.4, top +0.212, flat +0.175 ns |
| hold at slow and fast | lane +0.038, top +0.031, flat +0.034 ns, at fast | lane +0.041, top +0.041, flat +0.049 ns, at fast | lane as in 1.4, top +0.035, flat +0.036 ns, at fast |
| `hclk` 50 MHz, scan shift 25 MHz | met in sign-off, 4 lane and 20 top chains shifted | the same | met in sign-off, 20 top chains shifted |
| transition limits, 0.9 ns data and 0.5 ns clock | met at every corner | met at every corner | met at every corner |
| one block per 640 cycles | 640 cycles | 640 cycles at 8.0 ns | 640 cycles |
| verify latency at most 50 cycles | 48 cycles worst, in the run `gaps`, whose flagged blocks of all four lanes end in one cycle (the budget of the specification); misses behind copies that wait, behind lower lanes' flagged blocks and for unassigned blocks (below) | 49 cycles worst at 8.0 ns, in `gaps`; the same misses | as in 1.4 |
| utilization 56%, near square | lane 56.1% placed, 60.0% routed | lane 56.0% placed, 59.7% routed | the lane of 1.4; the strip's rows 42.4% used routed |
| top near 1.6:1 (3.2: the slot, 2,052.48 um wide, at most 2,750 um high), channels at most 35 um, release 1.0's pins | 2,052.48 x 3,284.82 um, `frozen` passes on ports, pins, pin order and outline, level checks pass | the same | 2,052.48 x 2,748.06 um in 723 rows, `frozen` passes on ports and pin order, level checks pass |
| IR drop, 1.5% in each level | lane 0.06%, top 0.13% | lane 0.08%, top 0.13% | top 0.12% |
| trunks on Metal4 and Metal5 at double width | a miss: pin escapes at 0.20 um on Metal2 and Metal3, 846 in the lane and 632 at the top (below); every segment on Metal4 and Metal5 at 0.40 um or more | the same miss, 623 and 484 | the same miss at the top, 787 |
| die area goals, lane 1,038,000 um2 and top 6,880,000 um2 (5,650,000 um2 for 3.2) | lane 1,036,233 um2, top 6,742,027 um2 | lane 1,032,437 um2, top 6,742,027 um2 | top 5,640,338 um2 |
| power on the `workload` run | lane 10.346 mW against 12.68, top 46.924 mW against 71.43, own part 5.5412 mW against 20.69 | no target | top 46.831 mW, own part 5.4487 mW, not a target |
| function | the repaired rules, every bench run passes; the reference model's cases and the unit benches | the same at 8.0 ns | 1.4's RTL and bench (`make same-design`) |
| mutants, 26 of 30 and 14 of 20 | lane 26 and 19, top 29 and 20 | lane 30 and 20, top 28 and 20 | as in 1.4 |
| other sign-off checks | pass at both levels | pass at both levels | pass |

## What is open

- Clock trunks: the requirements put every clock net above the leaf level on Metal4 and Metal5 at twice minimum width, and the trunks leave their buffers' pins on Metal2 and Metal3 at 0.20 um, up to 28.04 um long. The trunk report admits a segment within 20 um of a pin; run with no pin escape admitted (`make lp-lane-trunk-escapes` and the other levels' targets) it fails, as `tb/pending` lists under `lane-trunk-escapes` and `top-trunk-escapes` with each level's figures.
- Verify latency: the 50-cycle bound holds only while at most three copies wait ahead of a block in its lane at its byte 2, the block takes its copy and its lane is not held back for a data area (interface chapter, Verify latency and Verdicts). Three cases miss it:
  - Behind n copies that wait, a block's header came at most 48 + 100 x (n - 3) cycles after its last sample pair in every run of the sweep of `+test=waiting` (`tb/waiting_sweep.py`: 4 to 63 copies, lane 0 alone, `rw_ready` high); the worst was 4,788 cycles with 63 copies, the most that a lane holds ahead of a block (4,789 at 8.0 ns), and 330 with nine. Each copy still waiting at byte 2 beyond three adds one forwarding of 99 to 103 cycles.
  - Lanes forwarding flagged blocks at once share the 48 data areas, and an area that the rewrite stream frees goes to the lowest-numbered lane held back for one. The stream reads a block's 16 data words two in every four cycles, at least 32 cycles a block, behind copy writes to the same banks, about as fast as three lanes forward (one block each in 99 to 103 cycles). So a lane waits while the lanes below it forward flagged blocks, and lane 3 forwards next to nothing while lanes 0 to 2 all do: its header comes later by about one block of the stream (at least 32 cycles) for each flagged block that they forward while all three do, without bound while the formatter keeps them supplied with copies that time out (from the rules; no bench run forwards in more than one lane).
  - A block is left unassigned when it arrives while two verdicts wait in its lane, when more than two copies ahead of its own are still undecided at its byte 2 (copies of lost blocks before their time-out), or when its valid ID is misread as the ID of no copy of the window. Its copy returns as a missed and retired header with its data once a later block's ID match retires it (216 cycles after the block in the last trial of `+test=waiting`) or it times out, and every copy ahead of it has been forwarded. The time-out comes about D + 22 ticks (64 cycles each) after the copy's write, up to about (D + 22) x 64 - 640 cycles after the block, and then each copy still waiting, its own included, takes one forwarding: at most about (D + 22) x 64 - 640 + 64 x 103 cycles, 7,488 at `DISTANCE` 2 and 8,128 at 12, in one lane, and more while lanes below it forward flagged blocks, as above (from the rules).
- Release 1.4's release run NR1, in a fresh clone of `7e68b54`, passed all 16 steps, with SIGNOFF PASS under `--release` at both levels and a lane, top and hand-off equal to N5's and N6's but for the time in the GDS and SPEF. No release run was made of releases 2.2 and 3.2, whose levels were built in one folder.
- The kit's antenna deck made strict (`make lp-strict-antenna`, outside the sign-off scripts) passes release 3.2's top and fails release 1.4's and 2.2's: 16 gate shapes over the ratio of 220 on each, up to 389.9 and 421.7, all on the gates of buffers on the lanes' `vf_data` outputs (five nets in each top). Release 1.4's final ECO puts diodes beside the gates of the nets that `antenna_eco_nets.txt` names, which does not yet name these nets; release 2.2's has no such step. Not mended in these releases.
- The tops' mutant draws leave bit 1 of `u_lane2`'s `DISTANCE` stuck at 0 in the time-out's sum `D + 21` (survivors 29 of `reschen_raw_lp` and 28 of `reschen_raw_125`): the part `timeout` has a limit below the cap of 4094 on lane 3 alone. The bars are met with it.
- `tb/pending` also lists two mutants that no short run can show (verification chapter, Surviving mutants): bit 1 of the framer's `track_pairs` stuck at 0 in `read_lane`, and bit 25 of a lane's `FLAGGED` count held at 0 in `reschen_raw_125`.
- The protocol models check the repaired rewrite buffer with three data areas and leave out the other reasons that `vf_ready` falls (protocol model chapter of the copies).
- The top's design repairs after the antenna repair on global routes stop on `EST-0104`, and the final ECO runs no design repair (implementation chapter, Not covered yet).
- `make top-check` fails on every top at placement, since the centre channel's VDD strap is made whole only in the final stage.
- `reschen_raw_compact` names release 1.4's RTL and bench (`make same-design`), so CI runs its bench, mutants and coverage on `reschen_raw_lp`.
- No tool reads the hand-off's STIL file or checks the top's abstract and Liberty views, and its timing at fast rests on the flow's extraction (hand-off chapter, Not checked and open).

## Tools

The project needs Yosys with its built-in `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3 with NumPy, and the Debian package `rumur` for the protocol models.
The sign-off is the installed command `signoff`, configured in `signoff/`, and only its SIGNOFF PASS counts as signed off.

## Commands

- `make ci` runs the checks of every landing, as `.ci/run` calls them.
- `make signoff` rebuilds releases 1.0 and 1.1 from a clean checkout, signs off their three configurations and runs the own checks (hours, outside CI).
- `make fresh-signoff RELEASE=1.1|1.4|2.2|3.2` runs a release's sign-off in a fresh clone beside the checkout, judged by the release bars; releases 1.2, 1.3, 2.0, 2.1, 3.0 and 3.1 build from their commits.
- `make handoff` builds the hand-off views of release 1.1 in `build/handoff` (`HANDOFF_RELEASE=1.0` for release 1.0).
- `make eco-src` makes release 1.1's copy in `build/eco1/src`; `make eco-layout eco-gds eco-checks` builds and checks the ECO.
- `make grade-TARGET` runs a target in release 2.2's copy `build/g125` (`grade-handoff`), and `make signoff-grade` signs it off.
- `make lp-TARGET` runs a target in release 1.4's copy `build/lp12` (`lp-handoff`), and `make signoff-lp` signs it off.
- `make compact-TARGET` runs a target of that copy on release 3.2's top (`compact-top-final`, `compact-handoff`), and `make signoff-compact` signs release 3.2 off.
- The bench in a copy, `python3 tb/waiting_sweep.py build/bench/obj/Vreschen_raw_tb`, sweeps the latency behind copies that wait (minutes, outside CI).

`make help` lists the other targets.
