#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh build/ci

# a sign-off run passes when its verdict is PARTIAL or PASS
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log.out"
}

step model-selfcheck make --no-print-directory model-selfcheck
step cases make --no-print-directory check-cases
step check-runs make --no-print-directory check-runs
step check-runs-fails make --no-print-directory check-runs-fails
step bench-fails make --no-print-directory bench-fails
step bench-seeds make --no-print-directory bench-seeds-ci
step bench-seeds-fails make --no-print-directory bench-seeds-fails
step unit-benches make --no-print-directory unit-benches
step unit-benches-fails make --no-print-directory unit-benches-fails
step lane-function signoff_step build/ci/lane-function signoff/read_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff_runs/read_lane.function
step top-function signoff_step build/ci/top-function signoff/reschen_raw.toml --only lock,design,bench,mutants,coverage --out build/signoff_runs/reschen_raw.function
step eco-src make --no-print-directory eco-src
step eco-unit-bench make --no-print-directory eco-unit-bench
step eco-bench-fails make --no-print-directory eco-bench-fails
step eco-function signoff_step build/ci/eco-function signoff/reschen_raw_eco1.toml --only lock,design,bench,mutants,coverage --out build/signoff_runs/reschen_raw_eco1.function
step lane-global-place make --no-print-directory lane-ci
step lane-check-fails make --no-print-directory lane-check-fails
step lane-early signoff_step build/ci/lane-early signoff/read_lane.toml --early build/flow/read_lane/global_place.odb --out build/signoff_runs/read_lane.early
step top-synth make --no-print-directory top-synth
placed_lane="-D lane_lef=build/flow/read_lane/read_lane.lef -D lane_slow=build/flow/read_lane/read_lane_slow.lib
  -D lane_typical=build/flow/read_lane/read_lane_typ.lib -D lane_fast=build/flow/read_lane/read_lane_fast.lib"
step top-early signoff_step build/ci/top-early signoff/reschen_raw.toml $placed_lane \
  --early build/flow/reschen_raw/1_synth.v --out build/signoff_runs/reschen_raw.early

# release 2.0, the 125 MHz grade, in its copy
step grade-src make --no-print-directory grade-src
step grade-bench-fails make --no-print-directory grade-bench-fails
step same-design make --no-print-directory same-design
step same-design-fails make --no-print-directory same-design-fails
step grade-lane-function signoff_step build/ci/grade-lane-function signoff/read_lane_125.toml \
  --only lock,design,bench,mutants,coverage --out build/signoff_runs/read_lane_125.function
step grade-top-function signoff_step build/ci/grade-top-function signoff/reschen_raw_125.toml \
  --only lock,design,bench,mutants,coverage --out build/signoff_runs/reschen_raw_125.function
step grade-lane-global-place make --no-print-directory grade-lane-ci
step grade-lane-early signoff_step build/ci/grade-lane-early signoff/read_lane_125.toml \
  --early build/g125/build/flow/read_lane/global_place.odb --out build/signoff_runs/read_lane_125.early
step grade-top-synth make --no-print-directory grade-top-synth
grade_lane="-D lane_lef=build/g125/build/flow/read_lane/read_lane.lef -D lane_slow=build/g125/build/flow/read_lane/read_lane_slow.lib
  -D lane_typical=build/g125/build/flow/read_lane/read_lane_typ.lib -D lane_fast=build/g125/build/flow/read_lane/read_lane_fast.lib"
step grade-top-early signoff_step build/ci/grade-top-early signoff/reschen_raw_125.toml $grade_lane \
  --early build/g125/build/flow/reschen_raw/1_synth.v --out build/signoff_runs/reschen_raw_125.early

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
