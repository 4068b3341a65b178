#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh build/signoff_logs_lp

# rows of tb/pending whose key matches NAME, for NAME:CHECK keys (with a
# colon, sign-off items) or for an own check's key without one
rows() {
  local name=$1 kind=$2 key reason
  [ -f tb/pending ] || return 0
  while read -r key reason; do
    case $key in ''|'#'*) continue ;; esac
    if [ "$kind" = signoff ] && [[ $key == *:* ]] && [[ $name == ${key%%:*} ]]; then
      echo "$key $reason"
    elif [ "$kind" = own ] && [ "$key" = "$name" ]; then
      echo "$key $reason"
    fi
  done < tb/pending
}

# Under --release nothing may be open. A configuration with a miss listed in
# tb/pending therefore runs without it and must give SIGNOFF OPEN, which
# leaves only its listed rows failing; any other must give SIGNOFF PASS under
# SIGNOFF_BARS (--release for a release run).
signoff_release() {
  local name=$1 listed out status verdict=PASS bars=${SIGNOFF_BARS:-}
  listed=$(rows "$name" signoff)
  if [ -n "$listed" ]; then
    verdict=OPEN
    bars=
    echo "$name has rows in tb/pending, so it runs without --release and must give SIGNOFF OPEN:"
    sed 's/^/  /' <<< "$listed"
  fi
  out=$(signoff run "signoff/$name.toml" $bars)
  status=$?
  echo "$out"
  [ $status -eq 0 ] && grep -q "^SIGNOFF $verdict" <<< "$out"
}

# An own check listed in tb/pending under its name stands open: its failure
# is the listed miss, and a pass fails so that the row is removed.
own() {
  local name=$1 listed
  shift
  listed=$(rows "$name" own)
  if [ -z "$listed" ]; then
    "$@"
    return
  fi
  echo "listed in tb/pending: $listed"
  if "$@"; then
    echo "$name passes, so its row in tb/pending must be removed"
    return 1
  fi
  echo "$name fails as listed"
}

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
