#!/usr/bin/env bash
# The kit's antenna deck made strict, on one GDS: a diode or a driver counts
# only where it joins the net at or below the checked metal, where the
# kit's deck counts any diffusion on the whole net. The deck is written
# from the kit's at run time (build/, never committed). A marker with a
# cumulative ratio over ALLOWED (220, against the rule's 200) fails; the
# markers at or under it are printed and stand.
#   run.sh GDS TOPCELL OUT_FOLDER
set -euo pipefail
gds=$1 top=$2 out=$3
allowed=${ALLOWED:-220}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "strict-antenna: $deck_dir/antenna.drc is missing"; exit 1; }
[ -f "$gds" ] || { echo "strict-antenna: $gds is missing"; exit 1; }
mkdir -p "$out"
# KLayout reads a relative report path from the GDS's folder
out=$(cd "$out" && pwd)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each of the three edits must have taken, or the deck is the kit's
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "strict-antenna: the deck was not made strict ($pattern)"; exit 1; }
done
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1 \
  || { tail -5 "$out/klayout.log"; echo "strict-antenna: KLayout stopped"; exit 1; }
python3 "$(dirname "$0")/markers.py" "$out/antenna.lyrdb" --allowed "$allowed"
