#!/bin/sh
# Antenna check with the kit's deck made stricter: a driver's diffusion protects a gate only where
# the metal of the layer being checked already joins it. The kit's own deck counts every driver,
# so a gate that only a higher metal ties to its driver passes there.
# usage: scripts/antenna_strict.sh GDS TOP WORK_DIR
set -eu
gds=$1
top=$2
work=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$work"
# the deck takes a relative report path from the layout's folder
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# run-time copy of the deck, never committed
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
if cmp -s "$work/strict.drc" "$decks/antenna.drc"; then
  echo "antenna_strict: the deck did not change, so the stricter rule was not applied" >&2
  exit 1
fi

klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" > "$work/klayout.log" 2>&1
python3 - "$work/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"antenna_strict: {category}: {count} markers")
print(f"antenna_strict: {sum(counts.values())} markers in all")
sys.exit(1 if counts else 0)
PY
