#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh build/signoff_logs

# only SIGNOFF PASS counts; OPEN and FAIL are the next work. SIGNOFF_BARS=--release
# judges every level by the release bars.
signoff_pass() {
  local out
  out=$(signoff run "$@" ${SIGNOFF_BARS:-})
  local status=$?
  echo "$out"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PASS' <<< "$out"
}

# release 1.0's levels, then release 1.1's ECO on its top
step build make --no-print-directory lane-final lane-gds lane-routed-views top-final top-gds
step eco make --no-print-directory eco-synth eco-layout eco-gds handoff
step read_lane signoff_pass signoff/read_lane.toml
step reschen_raw signoff_pass signoff/reschen_raw.toml
step reschen_raw_eco1 signoff_pass signoff/reschen_raw_eco1.toml
step lane-trunks make --no-print-directory lane-trunks
step top-trunks make --no-print-directory top-trunks
step scan-shift make --no-print-directory scan-shift
step reset-xcheck make --no-print-directory reset-xcheck
step flat-timing make --no-print-directory flat-timing
step level-checks make --no-print-directory level-checks
step eco-checks make --no-print-directory eco-checks

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
