#!/usr/bin/env bash
set -Eeuo pipefail
cd "$(dirname "$0")/.."

work=${SAME_DESIGN_WORK:-build/same_design}
reasons=scripts/same_design.txt

declare -A commit=(
  [1.0]=91ee5cb5975b12a3fef1e95677be521463567ad9
  [1.1]=86e1911e7ecd020dda850bf5d8cab6500fde172e
  [2.0]=2a7b275c6f443597b01ef8d0d1575bbd2416b250
)
# Release 2.0 was tagged at the records commit after its last build change,
# so its build inputs are taken from the commit before and checked equal.
tagged_2_0=393bc36626b0ecd87b2fb6845dc9e0eb68bc483f

# Release 1.2 is held to the commit that its release run LR5 built. Release
# 3.0 builds in release 1.2's copy and must leave its design as that commit
# made it.
commit[1.2]=b30369177d790ebabad6a18eecb7b3fc88f4bb6a
commit[3.0]=${commit[1.2]}

declare -A copy=(
  [1.0]=.
  [1.1]=build/eco1/src
  [2.0]=build/g125
  [1.2]=build/lp12
  [3.0]=
)
releases="1.0 1.1 2.0 1.2 3.0"
if [ $# -gt 0 ]; then
  releases=$1
  [ -n "${commit[$releases]:-}" ] || { echo "same-design: no release $releases" >&2; exit 2; }
  [ $# -lt 2 ] || copy[$releases]=$2
fi

# path groups
source_files='rtl/.*|doc/specification\.rst'
flow_files='constraints/.*|flow/.*|Makefile|(.*/)?[^/]*\.mk|scripts/[^/]*\.sh'
eco_files='eco/.*'
handoff_scripts='flow/scripts/(manifest\.py|handoff_netlist\.tcl|handoff_sdc\.tcl|timing_report\.tcl|scan_chains\.py|timing_excerpt\.py|gds_whole\.py)'
nameable="^(Makefile|(.*/)?[^/]*\.mk|scripts/[^/]*\.sh|$handoff_scripts)\$"

trap 'echo "same-design: stopped by an error at line $LINENO" >&2' ERR

failures=0
fail() {
  echo "$1"
  failures=$((failures + 1))
}

# history
[ "$(git rev-parse --show-toplevel)" = "$(pwd -P)" ] || { echo "same-design: $(pwd -P) is not the top of a git checkout" >&2; exit 1; }
for release in 1.0 1.1 2.0 1.2; do
  git rev-parse --verify --quiet "${commit[$release]}^{commit}" > /dev/null \
    || { echo "same-design: commit ${commit[$release]} of release $release is not in this clone's history" >&2; exit 1; }
  git merge-base --is-ancestor "${commit[$release]}" HEAD \
    || { echo "same-design: release $release's commit is not an ancestor of HEAD" >&2; exit 1; }
done
git merge-base --is-ancestor "$tagged_2_0" HEAD \
  || { echo "same-design: release 2.0's commit $tagged_2_0 is not an ancestor of HEAD" >&2; exit 1; }
tagged_inputs=$(git diff --name-only "${commit[2.0]}" "$tagged_2_0" -- rtl constraints flow eco grade scripts checks Makefile doc/specification.rst)
[ -z "$tagged_inputs" ] || fail "2.0  $tagged_2_0 changes build inputs of ${commit[2.0]}: $tagged_inputs"

# named list
[ -f "$reasons" ] || { echo "same-design: $reasons is missing" >&2; exit 1; }
while read -r release path reason; do
  case "$release" in ''|'#'*) continue ;; esac
  [ -n "${commit[$release]:-}" ] || fail "$reasons: no release $release"
  [ "$release" != 3.0 ] || fail "$reasons: release 3.0 is compared byte for byte and takes no names"
  [ -n "$reason" ] || fail "$reasons: $release $path has no reason"
  [[ "$path" =~ $nameable ]] || fail "$reasons: $path is a layout input and can't be named"
done < "$reasons"

reason_of() {
  awk -v release="$1" -v path="$2" '$1 == release && $2 == path { $1 = ""; $2 = ""; sub(/^ +/, ""); print; exit }' "$reasons"
}

# each release's patches, in the order that its copy step applies them
layers() {
  case $1 in
    1.0) ;;
    1.1) echo eco/release_1_1.patch ;;
    2.0) echo eco/release_1_1.patch grade/release_2_0.patch ;;
    1.2|3.0) echo eco/release_1_1.patch lp/release_1_2.patch ;;
  esac
}

# Release 3.0's tree: release 1.2's copy with the compact top's flow folder,
# specification and integration chapter in place of its own
compact_tree() {
  local folder=$work/tree_3.0 compact=${copy[1.2]}/build/compact
  [ -d "$compact/flow" ] && [ -f "$compact/doc/specification.rst" ] && [ -f "$compact/doc/integration.rst" ] \
    || { echo "same-design: $compact holds no flow folder, specification or integration chapter" >&2; exit 1; }
  rm -rf "$folder"
  mkdir -p "$folder"
  rsync -a --exclude /build "${copy[1.2]}/" "$folder/"
  rsync -a --delete "$compact/flow/" "$folder/flow/"
  cp "$compact/doc/specification.rst" "$compact/doc/integration.rst" "$folder/doc/"
  copy[3.0]=$folder
}

# The repairs of releases 2.2, 1.4 and 3.2 are the checkout's own layers on
# the copies of releases 2.0 and 1.2, so each reference is its release
# commit's copy with the checkout's repair.
repair() {
  case $1 in
    2.0) echo repair/release_2_2.patch ;;
    1.2|3.0) echo repair/release_1_4.patch ;;
  esac
}

# reference tree as the release commit's own copy step made it, repaired
reference() {
  local release=$1
  local folder=$work/reference_$release
  rm -rf "$folder"
  mkdir -p "$folder"
  git archive "${commit[$release]}" | tar -x -C "$folder"
  local layer
  for layer in $(layers "$release"); do
    if [ ! -f "$folder/$layer" ]; then
      echo "same-design: ${commit[$release]:0:7} has no $layer, so release $release's reference can't be made" >&2
      exit 1
    fi
    patch -d "$folder" -p1 --quiet --fuzz=0 --no-backup-if-mismatch < "$folder/$layer"
  done
  # only the repair's hunks on the files compared here, since its bench and
  # chapter hunks follow later bench releases than the release commit
  for layer in $(repair "$release"); do
    awk '/^diff --git / { keep = ($3 ~ /^a\/(rtl\/|constraints\/|flow\/|doc\/specification\.rst$)/) } keep' "$layer" \
      | patch -d "$folder" -p1 --quiet --fuzz=0 --no-backup-if-mismatch
  done
}

# Patches are left out of the file lists, since they are proven by the
# copies that they patch. Python caches from running flow scripts are left
# out too.
listing() {
  local root=$1 pattern=$2 excluded=${3:-^$}
  (cd "$root" && find . -path ./build -prune -o \( -type f -o -type l \) -print) \
    | sed 's|^\./||' | { grep -E "^($pattern)\$" || true; } | { grep -Ev '\.patch$|(^|/)__pycache__/' || true; } \
    | { grep -Ev "^($excluded)\$" || true; }
}

compare() {
  local release=$1 root=$2 pattern=$3 excluded=${4:-}
  local reference=$work/reference_$release
  parts=$((parts + 1))
  local list=$work/lists/$release.$parts
  [ -d "$root" ] || { fail "$release  $root is missing"; return; }
  listing "$reference" "$pattern" "$excluded" > "$list.reference"
  listing "$root" "$pattern" "$excluded" > "$list.copy"
  [ -s "$list.reference" ] || { fail "$release  no files of ${commit[$release]} under $root match $pattern"; return; }
  local path reason state
  while read -r path; do
    compared=$((compared + 1))
    if [ ! -e "$root/$path" ]; then
      fail "$release  $path is missing in $root"
      continue
    elif [ ! -e "$reference/$path" ]; then
      state="is new"
    elif cmp -s "$reference/$path" "$root/$path"; then
      continue
    else
      state="differs"
    fi
    reason=$(reason_of "$release" "$path")
    if [ -n "$reason" ] && [[ "$path" =~ $nameable ]] && [ "$release" != 3.0 ]; then
      named=$((named + 1))
      echo "$release  $path $state, named: $reason"
    else
      fail "$release  $path $state from ${commit[$release]:0:7} in $root, not named"
    fi
  done < <(sort -u "$list.reference" "$list.copy")
}

# A copy's tb/ and tests/ must be the bench that its release's patches and
# repair make from the checkout's bench.
made_bench() {
  local release=$1
  local folder=$work/bench_$release
  rm -rf "$folder"
  mkdir -p "$folder"
  rsync -a --exclude /build --exclude /.git ./ "$folder/"
  local layer
  for layer in $(layers "$release") $(repair "$release"); do
    patch -d "$folder" -p1 --quiet --fuzz=0 --no-backup-if-mismatch < "$layer"
  done
}

same_tree() {
  local release=$1 expected=$2 copied=$3 what=$4
  benches=$((benches + 1))
  if [ ! -d "$expected" ] || [ ! -d "$copied" ]; then
    fail "$release  $copied or $expected is missing"
    return
  fi
  local differences
  differences=$(diff -rq --exclude=__pycache__ "$expected" "$copied" 2>&1) || true
  if [ -n "$differences" ]; then
    fail "$release  $copied is not $what:"
    sed 's/^/      /' <<< "$differences"
  else
    echo "$release  $copied is $what, $(find -L "$copied" -type f ! -path '*/__pycache__/*' | wc -l) files"
  fi
}

bench() {
  local release=$1
  local root=${copy[$release]}
  case $release in
    1.0) echo "1.0  the bench is the checkout's tb/ and tests/" ;;
    *)
      made_bench "$release"
      same_tree "$release" "$work/bench_$release/tb" "$root/tb" "the checkout's tb/ with $(echo $(layers "$release") $(repair "$release") | sed 's/ / and /g')"
      same_tree "$release" tests "$root/tests" "the checkout's tests/"
      ;;
  esac
}

rm -rf "$work/lists"
mkdir -p "$work/lists"
for release in $releases; do
  reference "$release"
  parts=0
  compared=0
  named=0
  benches=0
  before=$failures
  case $release in
    1.0) compare 1.0 "${copy[1.0]}" "$source_files|$flow_files" ;;
    1.1)
      compare 1.1 "${copy[1.1]}" "$source_files"
      compare 1.1 . "$flow_files|$eco_files"
      ;;
    2.0|1.2) compare "$release" "${copy[$release]}" "$source_files|$flow_files|$eco_files" ;;
    3.0)
      # Only the top's settings and the scripts that only the top's stages
      # run may differ from release 1.2; the RTL, the constraints and every
      # flow file that the lane reads must not.
      [ -n "${copy[3.0]}" ] || compact_tree
      compare 3.0 "${copy[3.0]}" "rtl/.*|constraints/.*|flow/.*" "flow/reschen_raw/.*|flow/scripts/(top_[^/]*|route_eco\.tcl)"
      ;;
  esac
  bench "$release"

  # A named file equal to the release commit's is only noted, so that a
  # reason can be listed before its change lands.
  while read -r listed path reason; do
    [ "$listed" = "$release" ] || continue
    root=${copy[$release]}
    [ "$release" = 1.1 ] && root=.
    if [ -e "$root/$path" ] && [ -e "$work/reference_$release/$path" ] && cmp -s "$work/reference_$release/$path" "$root/$path"; then
      echo "$release  $path is named but equal to ${commit[$release]:0:7}"
    fi
  done < "$reasons"

  echo "release $release: $compared files compared with ${commit[$release]:0:7}, $named named, $benches bench folders compared, $((failures - before)) failing"
done

if [ $failures -ne 0 ]; then
  echo "same-design: $failures failing"
  exit 1
fi
echo "same-design: every release builds its release commit's design"
