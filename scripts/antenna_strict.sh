#!/usr/bin/env bash
# The kit's antenna deck made stricter, as the flow notes give it: a diode
# protects a gate only from the metal layer on which it joins the net, and
# every net is held to the limit without a diode (Ant.b, Ant.d) otherwise.
# The kit's own deck counts a diode that only a higher metal joins, and so
# passes nets that charge their gate before that metal exists.
# usage: antenna_strict.sh OUT GDS TOPCELL
# Writes OUT/strict.drc and OUT/antenna.lyrdb, prints the markers by rule,
# and ends 1 on any marker, 2 when it cannot run.
set -u
if [ $# -ne 3 ]; then
  echo "usage: antenna_strict.sh OUT GDS TOPCELL" >&2
  exit 2
fi
out=$1 gds=$2 top=$3
deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}
for file in "$gds" "$deck/antenna.drc"; do
  [ -s "$file" ] || { echo "antenna_strict: FAIL missing $file"; exit 2; }
done
command -v klayout > /dev/null || { echo "antenna_strict: FAIL no klayout"; exit 2; }
mkdir -p "$out"
# the deck resolves relative paths from elsewhere
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
# each edit must have taken, or the copy is the kit's deck
for pattern in "'has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna_strict: FAIL the deck has no '$pattern' after the edits"; exit 2; }
done
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  > "$out/antenna.log" 2>&1; then
  echo "antenna_strict: FAIL the deck stopped (see $out/antenna.log)"
  exit 2
fi
"$python" - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET
path = sys.argv[1]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"antenna_strict: FAIL cannot read {path}: {error}")
    sys.exit(2)
categories = [c.findtext("name") for c in root.iter("category")]
if not any(name and name.startswith("Ant.b") for name in categories):
    print(f"antenna_strict: FAIL {path} holds no Ant.b category, so the rules did not run")
    sys.exit(2)
counts = {}
for item in root.iter("item"):
    name = (item.findtext("category") or "?").strip("'")
    counts[name] = counts.get(name, 0) + 1
print(f"antenna_strict: {len(categories)} rules, {sum(counts.values())} markers")
for name, count in sorted(counts.items()):
    print(f"antenna_strict: {count}\t{name}")
sys.exit(1 if counts else 0)
PY
