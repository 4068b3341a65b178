#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh build/signoff_logs_grade
source scripts/pending.sh

# only SIGNOFF PASS counts; OPEN and FAIL are the next work. SIGNOFF_BARS=--release
# judges every level by the release bars.
signoff_pass() {
  local out
  out=$(signoff run "$@" ${SIGNOFF_BARS:-})
  local status=$?
  echo "$out"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PASS' <<< "$out"
}

# release 1.0's top, which the grade's top is compared with, beside the grade
build_both() {
  make --no-print-directory top-final > build/signoff_logs_grade/release_1_0.log 2>&1 &
  local release=$!
  make --no-print-directory grade-lane-final grade-lane-gds grade-lane-routed-views grade-top-final grade-top-gds
  local grade=$?
  wait $release
  local first=$?
  [ $grade -eq 0 ] && [ $first -eq 0 ]
}

# The top's sign-off reads the lane's own finished run (levels, LVS, power),
# so the lane signs off first: run H8, with the two side by side, failed
# the top's drc, lvs, levels and record for want of it.
step build build_both
step read_lane_125 signoff_pass signoff/read_lane_125.toml
step reschen_raw_125 signoff_pass signoff/reschen_raw_125.toml
step lane-trunks make --no-print-directory grade-lane-trunks
step top-trunks make --no-print-directory grade-top-trunks
step lane-trunk-escapes own lane-trunk-escapes make --no-print-directory grade-lane-trunk-escapes
step top-trunk-escapes own top-trunk-escapes make --no-print-directory grade-top-trunk-escapes
step scan-shift make --no-print-directory grade-scan-shift
step reset-xcheck make --no-print-directory grade-reset-xcheck
step flat-timing make --no-print-directory grade-flat-timing
step level-checks make --no-print-directory grade-level-checks
step handoff make --no-print-directory grade-handoff

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
