#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh build/signoff_logs_compact
source scripts/pending.sh

# Release 1.0's top, the start of the frozen comparison, builds beside
# release 1.4's lane; the compact top follows once the lane is current.
build_all() {
  make --no-print-directory top-final > build/signoff_logs_compact/release_1_0.log 2>&1 &
  local release=$!
  make --no-print-directory lp-lane-views lp-lane-final lp-lane-gds lp-lane-routed-views \
    && make --no-print-directory compact-lane-current \
    && make --no-print-directory compact-top-final compact-top-gds
  local compact=$?
  wait $release
  local first=$?
  [ $compact -eq 0 ] && [ $first -eq 0 ]
}

# The lane's database, DEF, netlists, parasitics and views must be run
# N5's, byte for byte: each handed-off file by the hash in release 1.4's
# hand-off manifest of N5 and N6, the others by hashes of N5's build typed
# in here. A SPEF carries the time of its extraction, so its *DATE line is
# left out.
lane_n5() {
  local lane=build/lp12/build/flow/read_lane manifest=runs/lp_handoff_manifest.txt failures=0 file expected actual
  grep -q '^run N5, N6$' "$manifest" || { echo "$manifest is not the hand-off of runs N5 and N6"; return 1; }
  while read -r file expected; do
    if [[ $expected == read_lane/* ]]; then
      expected=$(awk -v name="$expected" '$3 == name { print $1 }' "$manifest")
    fi
    if [ ! -f "$lane/$file" ]; then
      actual=missing
    elif [[ $file == *.spef ]]; then
      actual=$(grep -v '^\*DATE ' "$lane/$file" | sha256sum | cut -d' ' -f1)
    else
      actual=$(sha256sum < "$lane/$file" | cut -d' ' -f1)
    fi
    if [ -z "$expected" ] || [ "$expected" != "$actual" ]; then
      echo "$lane/$file differs from N5's"
      failures=$((failures + 1))
    else
      echo "$lane/$file equals N5's"
    fi
  done <<'END'
1_synth.v eeeb45f69f5ace732fe850625b3c2b2846d829acabeed15ec5fb1ecff3bb28a1
6_final.odb read_lane/read_lane.odb
6_final.def read_lane/read_lane.def
6_final.v read_lane/read_lane.physical.v
6_final_slow.spef 45307e0181266213690314516f7cc43de9f0df5e82b5b2deed4f2a6828daa8ae
6_final.spef 024315c834e623a9f7fe3d8f0e9679a1c0d82fdf27c9fd3826b76ed0289ab3c7
6_final_fast.spef 6b799fdd74abd80404a2003518ba7741f3953ac021c56bdbd6744f9241f7c6d4
read_lane_routed.lef read_lane/read_lane.lef
read_lane_routed_slow.lib read_lane/read_lane_slow.lib
read_lane_routed_typ.lib read_lane/read_lane_typ.lib
read_lane_routed_fast.lib read_lane/read_lane_fast.lib
END
  [ $failures -eq 0 ]
}

# The top's sign-off must read the lane GDS that read_lane_lp's signed.
lane_gds() {
  local gds=build/lp12/build/flow/read_lane/6_final.gds
  python3 - "$gds" build/signoff/read_lane_lp/report.json <<'END'
import hashlib, json, sys
gds, report = sys.argv[1:]
signed = json.load(open(report))["inputs"].get(gds)
actual = hashlib.sha256(open(gds, "rb").read()).hexdigest()
print(f"{gds}: {actual[:12]}, read_lane_lp signed {str(signed)[:12]}")
sys.exit(0 if signed == actual else 1)
END
}

# Every lane file of release 3.2's hand-off, netlists included, is in release
# 1.4's hand-off with the same hash. The GDS and the SPEF carry the time at
# which they were written, so they are left out here; lane_n5 compares the
# SPEF without it.
lane_handoff_n5() {
  local manifest=build/lp12/build/handoff_compact/MANIFEST
  local entries missing
  entries=$(grep ' read_lane/' "$manifest" | grep -cEv '\.(gds|spef)$') || { echo "$manifest lists no lane file"; return 1; }
  missing=$(grep ' read_lane/' "$manifest" | grep -Ev '\.(gds|spef)$' | awk '{ print $1, $3 }' \
    | grep -vxFf <(awk '{ print $1, $3 }' runs/lp_handoff_manifest.txt))
  if [ -n "$missing" ]; then
    echo "lane files of $manifest that release 1.4's hand-off does not hold:"
    echo "$missing"
    return 1
  fi
  echo "the $entries lane files of $manifest equal release 1.4's hand-off"
}

step build build_all
step lane-n5 lane_n5
step read_lane_lp signoff_release read_lane_lp
step lane-gds lane_gds
step reschen_raw_compact signoff_release reschen_raw_compact
step floorplan make --no-print-directory compact-floorplan-check
step strip make --no-print-directory compact-strip-utilization
step top-trunks own compact-top-trunks make --no-print-directory compact-top-trunks
step top-trunk-escapes own top-trunk-escapes make --no-print-directory compact-top-trunk-escapes
step scan-shift make --no-print-directory compact-scan-shift
step reset-xcheck make --no-print-directory compact-reset-xcheck
step flat-timing make --no-print-directory compact-flat-timing
step level-checks own compact-level-checks make --no-print-directory compact-level-checks
step power make --no-print-directory compact-power
step handoff make --no-print-directory compact-handoff
step lane-handoff-n5 lane_handoff_n5

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
