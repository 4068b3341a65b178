#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

root=${1:-.}
work=${2:-build/check_patches}
base=eco/release_1_1.patch
layered="grade/release_2_0.patch lp/release_1_2.patch"
repair_grade=repair/release_2_2.patch
repair_lp=repair/release_1_4.patch
compact=compact/release_3_0.patch
compact_repair=compact/release_3_2.patch

failures=0
fail() {
  echo "$1"
  failures=$((failures + 1))
}

# Without --fuzz=0, patch moves a hunk whose context has changed and says
# nothing under --quiet, so the copies would build from text that nobody
# reviewed.
dry_run() {
  local folder=$1 name=$2
  local log=$work/$(basename "$name").log
  if [ ! -f "$root/$name" ]; then
    fail "$name is missing in $root"
    return
  fi
  patch -d "$folder" -p1 --dry-run --batch --forward --fuzz=0 < "$root/$name" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -Eq 'FAILED|fuzz|Reversed|malformed|Only garbage' "$log"; then
    fail "$name does not apply to $folder at fuzz 0:"
    grep -Ev '^checking file ' "$log" | sed 's/^/  /'
  else
    echo "$name applies to $folder at fuzz 0 ($(grep -c '^checking file ' "$log") files; hunks at an offset: $(grep -c 'offset' "$log"))"
  fi
}

rm -rf "$work"
mkdir -p "$work"

# every patch has its place in the layering
while read -r found; do
  case " $base $layered $repair_grade $repair_lp $compact $compact_repair " in
    *" $found "*) ;;
    *) fail "$found has no place in the layering of the patches" ;;
  esac
done < <(cd "$root" && find . -path ./build -prune -o -path ./.git -prune -o -name '*.patch' -print | sed 's|^\./||' | sort)

# release 1.1 on the checkout, then each later release on release 1.1's copy
dry_run "$root" "$base"

mkdir -p "$work/release_1_1"
rsync -a --exclude /build --exclude /.git "$root/" "$work/release_1_1/"
if patch -d "$work/release_1_1" -p1 --batch --forward --fuzz=0 --quiet --no-backup-if-mismatch < "$root/$base" > "$work/release_1_1.log" 2>&1; then
  for name in $layered; do
    dry_run "$work/release_1_1" "$name"
  done
else
  fail "release 1.1's copy could not be made, so $layered were not tried"
fi

# the repairs on the copies of releases 2.0 and 1.2 (releases 2.2 and 1.4)
mkdir -p "$work/release_2_0"
if [ -d "$work/release_1_1/flow" ] && rsync -a "$work/release_1_1/" "$work/release_2_0/" \
  && patch -d "$work/release_2_0" -p1 --batch --forward --fuzz=0 --quiet --no-backup-if-mismatch \
    < "$root/grade/release_2_0.patch" > "$work/release_2_0.log" 2>&1; then
  dry_run "$work/release_2_0" "$repair_grade"
else
  fail "release 2.0's copy could not be made, so $repair_grade was not tried"
fi

mkdir -p "$work/release_1_2"
if [ -d "$work/release_1_1/flow" ] && rsync -a "$work/release_1_1/" "$work/release_1_2/" \
  && patch -d "$work/release_1_2" -p1 --batch --forward --fuzz=0 --quiet --no-backup-if-mismatch \
    < "$root/lp/release_1_2.patch" > "$work/release_1_2.log" 2>&1; then
  dry_run "$work/release_1_2" "$repair_lp"
else
  fail "release 1.2's copy could not be made, so $repair_lp was not tried"
fi

# release 3.2 on release 1.4's copy, of which it patches the flow folder,
# the specification and the integration chapter
mkdir -p "$work/release_1_4"
if [ -d "$work/release_1_2/flow" ] && rsync -a "$work/release_1_2/" "$work/release_1_4/" \
  && patch -d "$work/release_1_4" -p1 --batch --forward --fuzz=0 --quiet --no-backup-if-mismatch \
    < "$root/$repair_lp" > "$work/release_1_4.log" 2>&1; then
  dry_run "$work/release_1_4" "$compact"
else
  fail "release 1.4's copy could not be made, so $compact was not tried"
fi

# release 3.2's change on release 3.0's compact flow
mkdir -p "$work/release_3_0"
if [ -d "$work/release_1_4/flow" ] && rsync -a "$work/release_1_4/" "$work/release_3_0/" \
  && patch -d "$work/release_3_0" -p1 --batch --forward --fuzz=0 --quiet --no-backup-if-mismatch \
    < "$root/$compact" > "$work/release_3_0.log" 2>&1; then
  dry_run "$work/release_3_0" "$compact_repair"
else
  fail "release 3.0's compact flow could not be made, so $compact_repair was not tried"
fi

if [ $failures -ne 0 ]; then
  echo "check-patches: $failures failing"
  exit 1
fi
echo "check-patches: every patch applies in its layer at fuzz 0"
