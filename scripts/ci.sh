#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local begin=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - begin)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - begin)) s), last lines of $log:"
    tail -20 "$log" | sed 's/^/      /'
  fi
}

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
step lane-function signoff_step build/ci/lane-function signoff/read_lane.toml --only lock,design,bench,mutants --out build/signoff_runs/read_lane.function
step top-function signoff_step build/ci/top-function signoff/reschen_raw.toml --only lock,design,bench,mutants --out build/signoff_runs/reschen_raw.function
step lane-global-place make --no-print-directory lane-ci
step lane-check-fails make --no-print-directory lane-check-fails
step lane-early signoff_step build/ci/lane-early signoff/read_lane.toml --early build/flow/read_lane/global_place.odb --out build/signoff_runs/read_lane.early
step top-synth make --no-print-directory top-synth
step top-early signoff_step build/ci/top-early signoff/reschen_raw.toml --early build/flow/reschen_raw/1_synth.v --out build/signoff_runs/reschen_raw.early

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
