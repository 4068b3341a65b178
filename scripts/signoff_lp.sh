#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh build/signoff_logs_lp
source scripts/pending.sh

# release 1.0's top, which release 1.2's top is compared with, beside release 1.2
build_both() {
  make --no-print-directory top-final > build/signoff_logs_lp/release_1_0.log 2>&1 &
  local release=$!
  make --no-print-directory lp-lane-final lp-lane-gds lp-lane-routed-views lp-top-final lp-top-gds
  local lp=$?
  wait $release
  local first=$?
  [ $lp -eq 0 ] && [ $first -eq 0 ]
}

# The top's sign-off reads the lane's finished run, so the lane goes first.
step build build_both
step read_lane_lp signoff_release read_lane_lp
step reschen_raw_lp signoff_release reschen_raw_lp
step lane-trunks make --no-print-directory lp-lane-trunks
step top-trunks make --no-print-directory lp-top-trunks
step lane-trunk-escapes own lane-trunk-escapes make --no-print-directory lp-lane-trunk-escapes
step top-trunk-escapes own top-trunk-escapes make --no-print-directory lp-top-trunk-escapes
step scan-shift make --no-print-directory lp-scan-shift
step reset-xcheck make --no-print-directory lp-reset-xcheck
step flat-timing make --no-print-directory lp-flat-timing
step level-checks make --no-print-directory lp-level-checks
step power-target own lp-power-target make --no-print-directory lp-power-target
step power-window own power-window-lp make --no-print-directory power-window-lp
step eco-src make --no-print-directory eco-src
step lockstep own lockstep make --no-print-directory lockstep
step handoff make --no-print-directory lp-handoff

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
