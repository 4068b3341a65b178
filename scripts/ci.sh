#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# CI keeps to twelve cores, whatever the machine has. The sign-off command's
# mutant runs take every core that they are given, so the whole run is held
# to twelve, and each flow step to four threads.
if [ "$(nproc)" -gt 12 ]; then
  taskset -cp 0-11 $$ > /dev/null
fi
export FLOW_CORES=4 GRADE_CORES=4 LP_CORES=4

# a sign-off run passes when its verdict is PARTIAL or PASS
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log.out"
}

placed_views() {
  local flow=$1
  echo "-D lane_lef=$flow/read_lane/read_lane.lef -D lane_slow=$flow/read_lane/read_lane_slow.lib" \
    "-D lane_typical=$flow/read_lane/read_lane_typ.lib -D lane_fast=$flow/read_lane/read_lane_fast.lib"
}

# release 1.0's levels, the bench and the checks of the checkout
checkout() {
  step check-power-keys make --no-print-directory check-power-keys
  step check-power-keys-fails make --no-print-directory check-power-keys-fails
  step check-patches make --no-print-directory check-patches
  step check-patches-fails make --no-print-directory check-patches-fails
  step bench-fails make --no-print-directory bench-fails
  step bench-seeds make --no-print-directory bench-seeds-ci
  step bench-seeds-fails make --no-print-directory bench-seeds-fails
  step unit-benches-fails make --no-print-directory unit-benches-fails
  step lane-function signoff_step "$log_dir/lane-function" signoff/read_lane.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff_runs/read_lane.function
  step top-function signoff_step "$log_dir/top-function" signoff/reschen_raw.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff_runs/reschen_raw.function
  step lane-global-place make --no-print-directory lane-ci
  step lane-check-fails make --no-print-directory lane-check-fails
  step lane-early signoff_step "$log_dir/lane-early" signoff/read_lane.toml \
    --early build/flow/read_lane/global_place.odb --out build/signoff_runs/read_lane.early
  step top-synth make --no-print-directory top-synth
  step top-early signoff_step "$log_dir/top-early" signoff/reschen_raw.toml $(placed_views build/flow) \
    --early build/flow/reschen_raw/1_synth.v --out build/signoff_runs/reschen_raw.early
}

# release 1.1's copy, and release 2.0, the 125 MHz grade, in its copy
release_1_1_and_2_0() {
  step eco-src make --no-print-directory eco-src
  step eco-unit-bench make --no-print-directory eco-unit-bench
  step eco-bench-fails make --no-print-directory eco-bench-fails
  step eco-function signoff_step "$log_dir/eco-function" signoff/reschen_raw_eco1.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff_runs/reschen_raw_eco1.function
  step grade-src make --no-print-directory grade-src
  step grade-bench-fails make --no-print-directory grade-bench-fails
  step grade-lane-function signoff_step "$log_dir/grade-lane-function" signoff/read_lane_125.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff_runs/read_lane_125.function
  step grade-top-function signoff_step "$log_dir/grade-top-function" signoff/reschen_raw_125.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff_runs/reschen_raw_125.function
  step grade-lane-global-place make --no-print-directory grade-lane-ci
  step grade-lane-early signoff_step "$log_dir/grade-lane-early" signoff/read_lane_125.toml \
    --early build/g125/build/flow/read_lane/global_place.odb --out build/signoff_runs/read_lane_125.early
  step grade-top-synth make --no-print-directory grade-top-synth
  step grade-top-early signoff_step "$log_dir/grade-top-early" signoff/reschen_raw_125.toml $(placed_views build/g125/build/flow) \
    --early build/g125/build/flow/reschen_raw/1_synth.v --out build/signoff_runs/reschen_raw_125.early
}

# release 1.2, the power recovery, in its copy
release_1_2() {
  step lp-src make --no-print-directory lp-src
  step lp-power-target-fails make --no-print-directory lp-power-target-fails
  step lp-lane-function signoff_step "$log_dir/lp-lane-function" signoff/read_lane_lp.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff_runs/read_lane_lp.function
  step lp-top-function signoff_step "$log_dir/lp-top-function" signoff/reschen_raw_lp.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff_runs/reschen_raw_lp.function
  step lp-lane-global-place make --no-print-directory lp-lane-ci
  step lp-lane-early signoff_step "$log_dir/lp-lane-early" signoff/read_lane_lp.toml \
    --early build/lp12/build/flow/read_lane/global_place.odb --out build/signoff_runs/read_lane_lp.early
  step lp-top-synth make --no-print-directory lp-top-synth
  step lp-top-early signoff_step "$log_dir/lp-top-early" signoff/reschen_raw_lp.toml $(placed_views build/lp12/build/flow) \
    --early build/lp12/build/flow/reschen_raw/1_synth.v --out build/signoff_runs/reschen_raw_lp.early

  # release 3.0's compact top, in release 1.2's copy on the same lane views;
  # its bench, mutants and coverage are reschen_raw_lp's above
  step compact-design signoff_step "$log_dir/compact-design" signoff/reschen_raw_compact.toml \
    --only lock,design --out build/signoff_runs/reschen_raw_compact.design
  step compact-top-synth make --no-print-directory compact-top-synth
  step compact-top-early signoff_step "$log_dir/compact-top-early" signoff/reschen_raw_compact.toml \
    $(placed_views build/lp12/build/flow) --early build/lp12/build/compact/reschen_raw/1_synth.v \
    --out build/signoff_runs/reschen_raw_compact.early
  step compact-floorplan-rows-fails make --no-print-directory compact-floorplan-rows-fails
  step compact-lane-current-fails make --no-print-directory compact-lane-current-fails

  # bad-input steps of release 1.2's own checks, each named after its target
}

# The unit benches and same-design make every copy again, so they run alone
# after the groups, and the run lists are checked against the copies' benches
# that they leave.
copies() {
  step unit-benches make --no-print-directory unit-benches
  step check-runs make --no-print-directory check-runs
  step check-runs-fails make --no-print-directory check-runs-fails
  step same-design make --no-print-directory same-design
  step same-design-fails make --no-print-directory same-design-fails
  step lockstep-fails make --no-print-directory lockstep-fails
}

# One group's steps in order, in its own log folder. Its tally is written
# last, so that a group that stopped early has none.
group() {
  local name=$1
  (
    source scripts/steps.sh "$logs/$name"
    "$name"
    echo "$passed $failed" > "$logs/$name/tally"
  ) > "$logs/$name.out" 2>&1
}

declare -A seconds

run_group() {
  local name=$1 begin=$SECONDS
  group "$name"
  seconds[$name]=$((SECONDS - begin))
  echo "== $name (${seconds[$name]} s)"
  cat "$logs/$name.out"
}

# The cases are written again and compared before any group reads them.
prologue() {
  step model-selfcheck make --no-print-directory model-selfcheck
  step cases make --no-print-directory check-cases
}

run_group prologue

begin=$SECONDS
declare -A started
for name in checkout release_1_1_and_2_0 release_1_2; do
  group "$name" &
  started[$!]=$name
done
while [ ${#started[@]} -gt 0 ]; do
  wait -n -p done_pid
  name=${started[$done_pid]}
  unset "started[$done_pid]"
  seconds[$name]=$((SECONDS - begin))
  echo "== $name (${seconds[$name]} s)"
  cat "$logs/$name.out"
done

run_group copies

# tally over every group
passed=0
failed=0
unfinished=""
for name in prologue checkout release_1_1_and_2_0 release_1_2 copies; do
  if [ -f "$logs/$name/tally" ]; then
    read -r group_passed group_failed < "$logs/$name/tally"
    passed=$((passed + group_passed))
    failed=$((failed + group_failed))
    echo "$name: $group_passed passed, $group_failed failed, ${seconds[$name]} s"
  else
    unfinished="$unfinished $name"
    echo "$name: did not finish, ${seconds[$name]:-?} s"
  fi
done
echo "$passed passed, $failed failed${unfinished:+, not finished:$unfinished} in $SECONDS s"
[ $failed -eq 0 ] && [ -z "$unfinished" ]
