# Reschen-RAW

Reschen-RAW is the four-lane helical-scan read channel with read-after-write verification of an archival tape drive controller.
Each of four read lanes equalizes its read head's samples, detects them with two interleaved PR4 Viterbi detectors, frames and decodes the 8b/10b sync blocks, and compares every block with the copy of what its write head wrote.
The top distributes the written copies, returns every flagged block for rewrite, and carries an AHB-Lite slave for thresholds and counters.
It is implemented on IHP SG13G2 under a 15-year long-life library grade, as four hardened `read_lane` partitions and the `reschen_raw` top: releases 1.0 and 1.1 at 115 MHz, release 1.2, release 1.1 with clock gates at 56% of its power at the top and 69% in the lane on the `workload` run, at 115 MHz, and release 2.0, a speed grade of release 1.1, at 125 MHz.

<img src="runs/grade_top_routed.png" width="200" alt="routed top of the 125 MHz grade with the four lanes in the south"> <img src="runs/grade_lane_routed.png" width="200" alt="routed lane of the 125 MHz grade with its two SRAMs">

Release 2.0 runs the channel clock at 8.0 ns with release 1.1's function, built again from the RTL at both levels, and its top is a drop-in for release 1.0's, with the same outline, ports, pin shapes and pin order. Its changes are `grade/release_2_0.patch`, which `make grade-src` lays over release 1.1's patch in a copy of the repository at `build/g125`; the copy builds in its own folder, and releases 1.0 and 1.1 build from the committed files as before.

## Release 1.2

Release 1.2 is release 1.1's function at 115 MHz in the same long-life grade with clock gates in front of the register groups that the `workload` run shows idle: 22 in the lane, 30 at the top and one in each SRAM wrapper. Both levels are built again from the RTL, and the top is a drop-in for release 1.0's. Its changes are `lp/release_1_2.patch`, which `make lp-src` lays over release 1.1's patch in a copy at `build/lp12`; `make lp-TARGET` builds there, and `make signoff-lp` (`make fresh-signoff RELEASE=1.2` in a fresh clone) builds both levels beside release 1.0's top, signs them off and runs every own check. The breakdown of release 1.1 that the plan rests on is `runs/power_1_1.rst`, the plan is the implementation chapter's last section, and the runs are `runs/power_1_2.rst`.

Release 1.2 is signed off at both levels. `signoff run signoff/read_lane_lp.toml --record` gave SIGNOFF PASS on run L5 (10.2986 mW against release 1.1's 14.9227 mW, -31.0%), and `signoff run signoff/reschen_raw_lp.toml --record` gave SIGNOFF PASS on run L16 (46.909 mW against 84.0392 mW, -44.2%), with `frozen` holding ports, pins, pin order and outline to release 1.0's top. L16 is L15 with two antenna diodes that the top's final ECO places beside the gates of `vf_data[80]`, where the kit's antenna deck made strict found cumulative ratios of 330.2 and 331.7 against 200 on L15 (`make lp-strict-antenna`; `runs/power_1_2.rst`, The strict antenna deck and L16); on L16 it finds none, and its sign-off figures equal L15's to the digits given here. The earlier release run LR4 (`make fresh-signoff RELEASE=1.2` in a fresh clone of `93f7791` with an empty build folder, 7 threads beside release 1.0's top on 8, L15's records of `75b9947` pulled in during the build) rebuilt both levels equal to L5 and L15 byte for byte, gave SIGNOFF PASS on `read_lane_lp` and `reschen_raw_lp` under `--release` with `lock`, `record` and `frozen` compared, and passed every own check and the hand-off, 14 of 14 steps. The figures come from the lane of L5 (commit `98f91f4`, rebuilt equal in L14) and the top of L16 (commit `b303691`), signed off at commit `ed84d4e`. The release run LR5 (`make fresh-signoff RELEASE=1.2` in a fresh clone of `b303691` with an empty build folder, 7 threads beside release 1.0's top on 8, L16's records of `ed84d4e` pulled in during the build, 112 minutes) rebuilt both levels equal to L5 and L16 byte for byte (DEF and netlists) and release 1.0's levels equal to T21's, gave SIGNOFF PASS on `read_lane_lp` and `reschen_raw_lp` under `--release` with `lock`, `record` and `frozen` compared, and passed every own check and the hand-off, 14 of 14 steps (hand-off manifest `runs/lp_handoff_manifest.txt`, run LR5; the timing excerpt `runs/lp_handoff_timing.txt` came out equal to LR4's).

| target | specification | measured | run |
|---|---|---|---|
| lane power | at most 12.68 mW | 10.2986 mW | L5 |
| top power | at most 71.43 mW | 46.909 mW, each lane at 10.2986 mW | L16 |
| top's own part | at most 20.69 mW (85% of 24.3486 mW) | 5.7147 mW (`make lp-power-target` on L5's and L16's reports, which name the same lane GDS) | L5, L16 |
| replay window, 17,926.8 to 410,986.0 ns | at most 85% of release 1.1's | lane 10.7605 against 15.3800 mW (70.0%), top 48.9019 against 85.9863 mW (56.9%), own part 5.8598 against 24.4662 mW (24.0%) | L5, L16, `make power-window-lp` |
| channel clock | 115 MHz at slow_1p08V_125C, aged derates | lane +0.205 ns; top +0.509 ns, flat +0.565 ns | L5, L16, LR5 |
| hold | no violation at slow and fast | lane +0.041 ns; top +0.047 ns at fast, flat +0.039 ns | L5, L16, LR5 |
| drop-in top | release 1.0's outline, ports, pin shapes and pin order | `frozen` passes on ports, pins, pin order and outline | L16 |
| clock trunks | Metal4 and Metal5 at double width | every trunk segment of both levels on Metal4 and Metal5 at 0.40 um or more, the rest pin escapes | L5, L16 |
| function | release 1.1's | 396 lockstep runs against release 1.1's RTL pass; all 14 changed modules proved equivalent | `make lockstep` (LR4, LR5), `make lockstep-formal` |
| mutants | 85% and 70% caught | lane 26 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | L5, L16 |
| scan, reset, flat timing, level checks | pass | 4 lane and 20 top chains shifted, no control output unknown after reset, flat as above, lane 59.7% and top 72.7% routed | L16, LR5 |
| other sign-off checks | as release 1.1 | all pass at both levels: DRC, LVS, IR drop, electrical, equivalence, gate-level runs, coverage, levels | L5, L16 |
| strict antenna deck (own, not a target) | no gate over a cumulative ratio of 220 | none marked on L16's top; 330.2 and 331.7 on L15's, before the ECO's diodes | L16, `make lp-strict-antenna` |

Releases 1.0, 1.1 and 2.0 beside it, in fresh clones made in this session:
- Release 2.0, run H12 (`make fresh-signoff RELEASE=2.0` of `22a08ae`, the route repair through `scripts/canonical_stage.sh`, empty build folder, the grade on 7 threads beside release 1.0's top on 8, 67 minutes): both grade levels equal to H6 and H7 byte for byte (DEF), release 1.0's levels equal to T21's, SIGNOFF PASS on `read_lane_125` and `reschen_raw_125` under `--release` with `lock`, `record` and `frozen` compared, and every own check and the hand-off passing (10 of 10 steps).
- Release 2.0, run H10 (`make fresh-signoff RELEASE=2.0` of `d95111e`, empty build folder, the grade on 7 threads beside release 1.0's top on 8): both grade levels equal to H6 and H7 byte for byte (DEF), release 1.0's levels equal to T21's, SIGNOFF PASS on `read_lane_125` and `reschen_raw_125` under `--release` with `lock`, `record` and `frozen` compared, and every own check and the hand-off passing (10 of 10 steps).
- Releases 1.0 and 1.1, run T30 (`make fresh-signoff RELEASE=1.1` of `bf8e9ca`, the route repair through `scripts/canonical_stage.sh`, alone on the machine, empty build folder, 8 threads, 85 minutes): release 1.0's lane and top equal to T21's and release 1.1's ECO equal to X4's, byte for byte (DEF and netlists); SIGNOFF PASS on `read_lane`, `reschen_raw` and `reschen_raw_eco1` under `--release` with `lock` and `record` compared and `frozen` passing, with T29's figures; every own check and the hand-off passing (12 of 12 steps).
- Releases 1.0 and 1.1, run T29 (`make fresh-signoff RELEASE=1.1` of `0596d2e`, the route repair as released, alone on the machine, empty build folder, 8 threads, 80 minutes): release 1.0's lane and top equal to T21's and release 1.1's ECO equal to X4's, byte for byte (DEF and netlists); SIGNOFF PASS on `read_lane`, `reschen_raw` and `reschen_raw_eco1` under `--release` with `lock` and `record` compared and `frozen` passing (setup +0.267, +0.338 and +0.337 ns at slow, hold +0.019, +0.065 and +0.064 ns at fast); every own check and the hand-off passing (12 of 12 steps).
- Releases 1.0 and 1.1, run T26 (`make fresh-signoff RELEASE=1.1` of `1241874`, under a load of about 20): release 1.0's lane equal to T21's, but its top came out with another layout; `read_lane` gave SIGNOFF PASS, the rebuilt `reschen_raw` failed `electrical` (11 pins over the 0.9 ns slew limit, 1.07 ns at worst), and release 1.1's ECO stopped on its check that no untouched net changed (26 nets rerouted against 22). The run was stopped there.

Release 1.0's top was not rebuilt byte for byte in every folder. Its route repair stage, as released, started on eight threads and set the session to one, and its buffers' places then depended on the run (`runs/power_1_2.rst`, The route repair from another folder): of six fresh clones in this work that built release 1.0's top that way, four rebuilt it byte for byte (LR1, H10, LR4 and T29) and two did not (T26 above, and LR3's, where it served only as `frozen`'s start). The stage now runs through `scripts/canonical_stage.sh`, on one thread, through a link of fixed length and with a fixed environment, as release 1.2's does. So run on global routes built again from T21's clock tree, it gave T21's database byte for byte from two folders (trials T27 and T28), and on the grade's, H7's (trial H11), and H12 and LR5 rebuilt release 1.0's levels (and H12 the grade's) through it, byte for byte; the stage's script and settings are unchanged (`make same-design` names the two changed files). Releases 1.0 and 1.1 were signed off from a fresh clone in T29, before the change, and in T30 on it, with the same bytes and figures.

## Release 2.0.1

Release 2.0.1 is release 2.0's layouts, unchanged, signed off with a stronger testbench: both grade levels give SIGNOFF PASS at 8.0 ns, and so do release 1.0's two levels and release 1.1's top with the same testbench. `signoff run --release` passes on all five configurations. Nothing is open in sign-off, and every own check, unit testbench and CI step passes. Only benches, their vector generator, documents and make targets changed (`doc/release_notes.rst`, Release 2.0.1).

| item | result | commit and run |
|---|---|---|
| `read_lane_125`, `reschen_raw_125` | SIGNOFF PASS under `--release`, `lock`, `record` and `frozen` (top) compared, layouts equal to H6 and H7 byte for byte | `a32ea83`, run H9 |
| `read_lane`, `reschen_raw`, `reschen_raw_eco1` | SIGNOFF PASS under `--release`, `lock`, `record` and `frozen` (ECO) compared, layouts equal to T21 and X4 byte for byte | `44d95a6` (bench as in `a32ea83`), run T25 |
| mutants, default draws | caught 29, 29, 30, 30 and 29 of 30 over all modules and 20 of 20 in control logic at `read_lane`, `read_lane_125`, `reschen_raw`, `reschen_raw_eco1` and `reschen_raw_125` (bars 26 and 14) | M1 |
| mutants, seeds 2 and 3 | every draw meets both bars but `reschen_raw_125` with seed 2, 25 of 30 (listed with its survivors in the verification chapter) | M1 |
| bench time, all twelve runs | 6.8 to 9.5 s of simulation per configuration against 40 s | H9, T25 |
| gate-level runs | every run on the synthesized and final netlists of all five configurations | M1, H9, T25 |
| unit testbenches | all seven pass on the RTL of each release, and each fails on a wrong expected value | CI (`make unit-benches`) |
| same designs | every release's RTL, constraints, flow and specification equal to its release commit's | CI (`make same-design`) |

Two survivors that no short run can show are listed in `tb/pending`, in three rows under keys of the project's own: bit 1 of the framer's `track_pairs` (`read_lane` and `read_lane_125`) and bit 25 of a lane's `FLAGGED` count (`reschen_raw_125`). Each other survivor of the default draws is caught by a check written from the interface chapter or the specification, and the run record `runs/bench_2_0_1.rst` names the check and its first error on the mutant. Release 2.0.1 is the commit that holds these records; its bench and build inputs are those of `a32ea83`.

## Release 2.0

Both grade levels sign off at 8.0 ns with release 2.0.1's testbench (above). With release 1.1's testbench, which was locked for the grade, both gave SIGNOFF OPEN with only `mutants` open (25 of 30 caught at each level against 85%), and at the top `levels`, which followed the lane's OPEN. `frozen` passes at the top against release 1.0's final top: ports, pins, pin order and outline are unchanged. The figures below are the closure runs H6 (lane) and H7 (top) in `runs/grade_closure.rst`, built with the grade patch of commit `2a7b275` (the lane's inputs are the same in `c724880`, which built it), and the trial at placement is `runs/grade_trial.rst`.

What changed, and why (implementation chapter, Release 2.0): the lane's port budget at 8.0 ns (5.8 ns for the top, 1.94 ns for the lane); a carry-save equalizer with the same flops; the block ID compared on the held formatter beat; the header bypass of the rewrite output removed, which adds one cycle to the verify path (49 of 50); the commit's room, the header queue's entries and the ring mode worked out ahead of the late verdicts and `rw_ready`; verdict beats counted a cycle later; and the placement stage sizing with a setup margin and timing the SRAMs with their clock advance. The specification's SRAM read, derived with the advance on the wrong side, is corrected in the grade.

| target | specification | measured | run |
|---|---|---|---|
| channel clock | 125 MHz (8.0 ns) at slow_1p08V_125C with aged derates | lane +0.257 ns; top +0.441 ns, flat +0.441 ns | H6, H7 |
| AHB clock | 50 MHz, asynchronous | met, every hclk path of the top | H7 |
| hold, slow and fast corners | no violation | lane +0.037 ns at fast; top +0.052 ns at fast, flat +0.028 ns | H6, H7 |
| throughput | one block per 640 cycles per lane | 640 cycles between verdicts | bench `workload` at 8.0 ns |
| verify latency | at most 50 cycles | 49 cycles worst over twelve runs, and no run over 49 in 384 runs of the seed sweep (at the locked scripts' 8.695 ns) | bench `gaps` at 8.0 ns, `make grade-bench-seeds` |
| partition utilization | 56% near square | floorplan 56.0% on the placed netlist, 59.6% routed; core 994.56 x 1,005.48 um (266 rows) | H6 |
| top outline and pins | release 1.0's, channels at most 35 um | 2,052.48 x 3,284.82 um, channels 34.56 and 34.02 um; `frozen` passes on ports, pins, pin order and outline | H7 |
| transition limits | 0.9 ns data, 0.5 ns clock | met at both levels and every corner | H6, H7 |
| clock trunks | Metal4 and Metal5 at double width | every trunk segment of both levels on Metal4 and Metal5 at 0.40 um or more, the rest pin escapes within 20 um of a pin | H6, H7 |
| static IR drop | 3% per rail, 1.5% in each level | lane 0.07%; top 0.13% | H6, H7 |
| die area goals | lane at most 1,038,000 um2, top at most 6,880,000 um2 | lane 1,004.16 x 1,020.60 um (1,024,846 um2), top 6,742,027 um2 | H6, H7 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| mutants | 85% caught | lane 29 of 30, top 29 of 30, and 20 of 20 in control logic at both (release 2.0.1's bench) | M1, H9 |
| scan, reset, flat timing, level checks | pass at 8.0 ns | lane 4 chains and top 20 chains shifted, no control output unknown after reset, flat setup +0.441 ns and hold +0.028 ns, level checks pass | H7 |

Release 2.0 is commit `393bc36`, whose build inputs are those of `2a7b275`. Its release run H8 was `make fresh-signoff RELEASE=2.0` in a fresh clone of `2a7b275` beside the checkout with an empty build folder, the grade on 7 threads beside release 1.0's top on 8 (build 45 minutes; the records commit `393bc36` was pulled into the clone during the build). It rebuilt both grade levels equal to H6 and H7 byte for byte and release 1.0's levels equal to T24's, passed every own check at 8.0 ns and built the grade's hand-off (`runs/grade_handoff_manifest.txt`, `runs/grade_handoff_timing.txt`). The lane gave SIGNOFF OPEN with only `mutants` open and its record compared. The top's sign-off, run again in the same clone once the lane's had finished, gave SIGNOFF OPEN with 30 checks passing, `drc`, `lvs`, `frozen`, `electrical` and `record` among them, and only `mutants` (as listed) and `levels` (which follows the lane's OPEN) open.

`make signoff-grade` builds both grade levels from a clean checkout, with release 1.0's top built beside them as the start of the `frozen` comparison, runs `signoff run` on both grade configurations and every own check in the copy at 8.0 ns, and builds the grade's hand-off (`make grade-handoff`, in `build/g125/build/handoff`, the manifest naming release 2.0). `make fresh-signoff RELEASE=2.0` runs it in a fresh clone of HEAD beside the checkout; `RELEASE=1.1` runs `make signoff` there for releases 1.0 and 1.1.

Release 1.1 is release 1.0's layout with one metal-only ECO on the top: a write to a read-only register now completes with an ERROR response and changes nothing. The lane is release 1.0's. The ECO connects 6 of the top's spare cells and reroutes 22 nets, with no cell added, moved or removed, and the top's new sign-off configuration `signoff/reschen_raw_eco1.toml` gives SIGNOFF PASS with its `frozen` check holding the ports, pins, outline, placement, base layers and clock tree to release 1.0's (run X4, `runs/eco1.rst`). Both levels of release 1.0 stay signed off as they were.

## Release 1.1

Release 1.1 is commit `86e1911`. The release run T24 (`make signoff` in a fresh clone of `86e1911` beside the checkout, 8 threads, empty build folder) took 108 minutes: build of release 1.0's levels 43, ECO and hand-off 7, `read_lane` sign-off 6, `reschen_raw` sign-off 22, `reschen_raw_eco1` sign-off 22 and own checks 8. It rebuilt release 1.0's levels with DEF and netlists equal to T21's byte for byte, applied the ECO with DEF and netlist equal to X4's, gave SIGNOFF PASS on `read_lane`, `reschen_raw` and `reschen_raw_eco1` with `lock` and the recorded figures compared and `frozen` passing, and passed every own check on both tops (12 of 12 steps). Its hand-off manifest and timing excerpt are `runs/handoff_manifest.txt` and `runs/handoff_timing.txt`.

Release 1.1 is built by `make signoff`, which rebuilds release 1.0's levels from their RTL and scripts, applies `eco/release_1_1.patch` (specification, RTL and benches) to a copy in `build/eco1/src`, synthesizes that copy, and runs the ECO stage of `eco/` on the released top's final database. The patch cone is five `sg13g2_nand2_1` and one `sg13g2_inv_2` of spare groups 17, 18 and 24, within 266 um of the bridge's pins; 6 nets are new, 12 reconnected and 4 of the 104 trunk-rule clock nets come back with other wires after the router draws them anew. The worst paths through the patch go from +6.063 to +3.606 ns of setup at slow and from +0.375 to +0.483 ns of hold at fast. The new bench cases pass on the patched copy and fail on release 1.0's RTL (`make eco-bench-fails`). `make handoff` hands off release 1.1's top by default, and `make handoff HANDOFF_RELEASE=1.0` release 1.0's. The release notes (`doc/release_notes.rst`) say what changed, what did not, and what was not run again.

On X4's files, `signoff run signoff/reschen_raw_eco1.toml` passed every check but the comparison with the recorded figures, which had no row for the new configuration, and the run with `--record` gave SIGNOFF PASS and wrote those rows: setup +0.337 ns at slow, hold +0.064 ns at fast, IR drop 0.12%, DRC, LVS, antennas and routing clean, `equiv` proving the layout against the patched RTL's synthesis, and `frozen` finding no change to ports, pins, pin order, outline, placement, base layers or clock tree. `signoff run signoff/reschen_raw_eco1.toml --release` then passed on the same files, with the record compared (32 checks passed). Every own check passes on release 1.1's top (`make eco-checks`), with flat setup +0.380 ns at slow and flat hold +0.012 ns at fast.

## Release 1.0

Release 1.0 is commit `91ee5cb`. Both levels were signed off on the final RTL. The release run T21 (`make signoff` in a fresh clone of commit `15e8ab6` beside the checkout, 8 threads) rebuilt both levels from the RTL to GDS with the fix of the design review's finding F8 and the spare cells, and every check passed but sign-off's comparison with the figures on record, which still held T18's. Sign-off with `--record` on T21's files then gave SIGNOFF PASS at both levels and wrote `runs/signoff.csv`: `read_lane` (run R6) with setup +0.267 ns at slow and hold +0.019 ns at fast, and `reschen_raw` with setup +0.338 ns at slow, hold +0.065 ns at fast, no pin over a transition, load or fanout limit, routing, DRC, LVS and antennas clean and 0.12% of IR drop. Every own check passed: the trunk report at both levels, the scan shift through all 20 chains, the four-state reset simulation, flat timing (setup +0.381 ns at slow, hold +0.012 ns at fast) and the level checks. The RTL of release 1.0 is frozen at commit `11a3b55`, which changed the lane's track start from `9af2420` because `equalizer` failed for 9 of 30 seeds other than its own (finding F8).

The release run T22 (`make signoff` in a fresh clone of `91ee5cb` beside the checkout, 8 threads) gave SIGNOFF PASS at both levels with `lock` and the recorded figures compared, every own check passed, and `make handoff` built the hand-off. T22 took the build folder of T21, whose flow inputs are the same in content, so its layout is T21's. `signoff run --release` passes at both levels on T22's files. A `make signoff` of `91ee5cb` in a fresh clone beside the checkout at 8 threads took 116 minutes: build 73, `read_lane` sign-off 10, `reschen_raw` sign-off 28 and own checks 5, with 9 of 9 steps passing and release 1.0's figures above exactly. Run T23 rebuilt both levels of release 1.0 again in a fresh clone of `fc4970d` with an empty build folder (build step alone, 41 minutes at 8 threads) and gave the same DEF and netlists at both levels, byte for byte.

## Targets of release 1.1

The figures are release 1.1's, and each names its run (records in `runs/`, bench runs by `+test=` name). The lane is release 1.0's run R6, and the top is the ECO's layout X4 on release 1.0's top T21.

| target | specification | measured | run |
|---|---|---|---|
| channel clock | 115 MHz (8.695 ns) at slow_1p08V_125C with aged derates | lane +0.267 ns; top +0.337 ns, flat +0.380 ns | R6, X4 |
| AHB clock | 50 MHz, asynchronous | met, every hclk path of the top | X4 |
| hold, slow and fast corners | no violation | lane met, +0.019 ns at fast; top met, +0.064 ns at fast, flat +0.012 ns | R6, X4 |
| throughput | one block per 640 cycles per lane | 640 cycles between verdicts | bench `workload` |
| verify latency | at most 50 cycles | 48 cycles worst over twelve runs, and no run over 50 in 384 runs of the seed sweep | bench `gaps`, sweep B2 |
| partition utilization | 56% near square | floorplan 56.1% on the placed netlist, 59.4% routed (the placer's buffers 12,799 um2, clock tree 14,903 um2, design and hold repair 5,788 um2); core 994.56 x 1,009.26 um | R6 |
| top outline | near 1.6:1, channels at most 35 um | 2,052.48 x 3,284.82 um, channels 34.56 and 34.02 um | T21, X4 |
| transition limits | 0.9 ns data, 0.5 ns clock | lane met; top met at every corner | R6, X4 |
| clock trunks | Metal4 and Metal5 at double width | lane: 782 trunk segments on Metal4 and Metal5 at 0.40 um or more, 541 pin escapes on Metal2 and Metal3 within 20 um of a pin, none elsewhere; top: 878 trunk segments on Metal4 and Metal5 at 0.40 um or more, 271 pin escapes on Metal2 and Metal3 within 20 um of a pin, none elsewhere | R6, X4 |
| static IR drop | 3% per rail, 1.5% in each level | lane 0.06%; top 0.12% | R6, X4 |
| lane size | about 17,000 cells with TAPS 3 to 7 | 15,621 cells synthesized at TAPS 7, 18,571 placed after routing | R6 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` in CI |
| mutants | 26 of 30 and 14 of 20 caught | with release 2.0.1's bench: lane 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 on release 1.1's RTL | M1, T25 |
| die area goals | lane at most 1,038,000 um2, top at most 6,880,000 um2 | lane 1,004.16 x 1,024.38 um (1,028,641 um2), top 6,742,027 um2 | R6, X4 |
| spare cells | about 1% of each level's cells | lane 17 groups (153 logic cells, 2,653 um2), top 28 groups (252 logic cells, 4,369 um2), 6 of the top's used by release 1.1 | R6, X4 |
| release 1.1 ECO goals | no cell added, removed or moved; nets rerouted recorded | no cell added, removed, moved or resized; 20 nets rerouted by sign-off's count (22 nets new, reconnected or with new wires in the DEF comparison) | X4 |

## Layout

`read_lane` has one SRAM along its north edge and one mirrored along its south edge, both flush with the west edge, with the logic between them in data-flow order and a 200 um corridor on the east side.
The top places the four lanes in a 2x2 cluster in the south with 35 um channels and its own logic and two SRAMs in a strip across the north.
The south lanes' buses cross over the north lanes on TopMetal1, and the centre channel between the north lanes holds no cells but the clock buffers at the lanes' clock pins.
The documents in `doc/` describe the design: `specification.rst`, `interface.rst` (ports, buses, registers, resets), `implementation.rst` (floorplan, grid, clocking, flow, own checks), `integration.rst`, `handoff.rst` (the hand-off views), `verification.rst`, `reference_model.rst`, `protocol_model.rst` and `design_review.rst`. These are release 1.0's; release 1.1 changes the interface, specification, protocol model and verification chapters by its patch, which `make eco-src` applies to a copy in `build/eco1/src/doc`, and release 2.0 changes the specification, interface, integration, protocol model, verification and hand-off chapters again in `build/g125/doc`. The implementation chapter's last section, the design review and the release notes cover release 2.0 here.

## Tools

The project needs the machine's EDA tools on `PATH` (Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the sign-off command `signoff`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.
The protocol models need the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of every landing, as `.ci/run` calls it (about 20 minutes from a clean checkout): the model's self-check, the cases regenerated and compared, the run lists of every configuration and their bad-input test, the bench's bad-input tests, every unit testbench on each release's RTL and each failing on a wrong expectation, every bench run over seeds 2 to 4 and the sweep's bad-input test, `signoff run --only lock,design,bench,mutants,coverage` at both levels and on release 1.1's configuration, release 1.1's unit bench and its new cases failing on release 1.0's RTL, the lane through global placement with its constraint, macro and supply checks, the floorplan check and its bad-input test, the top's synthesis, and `signoff run --early` at both levels; for release 2.0, the copy, its bench's bad-input tests, `make same-design` and its bad-input test, `signoff run --only lock,design,bench,mutants,coverage` on both grade configurations, the grade's lane through global placement with its checks, its top's synthesis and `signoff run --early` at both grade levels; for release 1.2, the copy, `make check-power-keys` and `make check-patches` with their failing cases, the own power target's failing case, `signoff run --only lock,design,bench,mutants,coverage` on both lp configurations, the lp lane through global placement with its checks, its top's synthesis, `signoff run --early` at both lp levels and `make lockstep-fails`; the checkout's levels, releases 1.1 and 2.0, and release 1.2 run as three groups side by side |
| `make signoff` | both levels of release 1.0 from a clean checkout to GDS, release 1.1's ECO on the top, the hand-off views, `signoff run` on `read_lane`, `reschen_raw` and `reschen_raw_eco1` and the project's own checks on both tops; hours, outside CI; only SIGNOFF PASS on all three and every own check passing counts |
| `make handoff`, `make handoff-record` | release 1.1's top by default (`HANDOFF_RELEASE=1.0` for release 1.0's) and the lane: database, DEF, GDS, netlists, SPEF, LEF and Liberty at three corners, SDC resolved by mode and corner and checked alone, aged-corner timing reports of each level and flat, trunk reports, STIL scan chains and a manifest in `build/handoff` (`doc/handoff.rst`, about 2.5 minutes); `handoff-record` writes the manifest and a timing excerpt to `runs/` |
| `make bench`, `make bench-fails` | all testbench runs in Verilator, and the bench failing on a wrong expectation and on another release's verify latency budget |
| `make unit-benches`, `make unit-benches-fails` | every unit testbench of `tb/unit` on the RTL of each release that it applies to, and each failing on a wrong expected value |
| `make check-runs`, `make check-runs-fails` | every configuration's run list against `tb/runs.txt`, and the check failing on a dropped run |
| `make same-design`, `make same-design-fails` | each release's RTL, constraints, flow scripts and specification against its release commit's, other changed files named in `scripts/same_design.txt`, and the comparison failing on a changed RTL line |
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
| `make eco-src`, `make eco-synth` | release 1.1's patch (`eco/release_1_1.patch`) applied to a copy in `build/eco1/src`, and its synthesis |
| `make eco-layout eco-gds` | the ECO on release 1.0's final top: the patch cone mapped onto spare cells, connected and routed, finish, extraction and the merged GDS in `build/eco1` |
| `make eco-checks` | the trunk report, scan shift, four-state reset simulation, flat timing and level checks on release 1.1's top |
| `make eco-unit-bench`, `make eco-bench-fails`, `make eco-rerouted-fails` | the unit bench of the AHB slave and bridge on release 1.1's RTL, release 1.1's benches failing on release 1.0's RTL, and the net comparison failing on a moved wire |
| `make eco-image` | the picture of the patch region |
| `make grade-src`, `make grade-TARGET` | release 2.0's copy in `build/g125` (release 1.1's patch and `grade/release_2_0.patch`), and any target of the copy, for example `grade-lane-place`, `grade-top-final`, `grade-flat-timing` or `grade-handoff` |
| `make signoff-grade` | both grade levels from a clean checkout beside release 1.0's top, `signoff run` on `read_lane_125` and `reschen_raw_125`, the own checks at 8.0 ns and the grade's hand-off; hours, outside CI |
| `make fresh-signoff RELEASE=2.0` | `make signoff-grade` in a fresh clone of HEAD beside the checkout (`RELEASE=1.1`: `make signoff`, releases 1.0 and 1.1), every level judged by the release bars (`SIGNOFF_BARS=--release`) |
| `make lp-src`, `make lp-TARGET` | release 1.2's copy in `build/lp12` (release 1.1's patch and `lp/release_1_2.patch`), and any target of the copy, for example `lp-lane-final`, `lp-top-final` or `lp-handoff` |
| `make signoff-lp` | both release 1.2 levels from a clean checkout beside release 1.0's top, `signoff run` on `read_lane_lp` and `reschen_raw_lp` (without `--release` and expecting SIGNOFF OPEN where `tb/pending` lists a row of the configuration), the own checks, the top's own power, the replay window, the lockstep check and the hand-off; `make fresh-signoff RELEASE=1.2` runs it in a fresh clone |
| `make lp-power-target`, `make lp-power-target-fails` | the top's own power (top less four lanes) from one release run's reports, at most 20.69 mW, and the check failing on bad reports |
| `make power-breakdown`, `make power-breakdown-lp`, `make power-window-lp` | the power breakdown of release 1.1 or 1.2 from their sign-off reports, and release 1.2's replay window against release 1.1's recorded one (`runs/power_window_1_1.json`, `make power-window-record`) |
| `make power-estimate`, `make power-estimate-correlation` | the own power estimate of a placed database or one with its tree, and its correlation with R6 and X4 |
| `make lockstep`, `make lockstep-formal` | release 1.2 against release 1.1 in lockstep on every run and 32 seeds, and each changed module proved equivalent (`-fails` targets show each failing) |
| `make check-power-keys`, `make check-patches` | no `[power]` or `[sim]` key beyond the locked limits', and every patch dry-run in its layer at fuzz 0 (`-fails` targets show each failing) |

`build/` may be a link to a cache outside the checkout. Every result is rebuilt from committed files, and a stage reruns when the content of its scripts, settings or constraints changes. The release runs T17 and T18 rebuilt the top of run T16 with the same DEF and sign-off figures, so both levels repeat from a clean checkout at a fixed thread count (eight).
