#!/usr/bin/env bash
# The strict antenna deck (scripts/antenna_strict.sh) on three small
# layouts of tests/antenna_gds.py: it must pass the gate whose diode joins
# on Metal1 and flag Ant.b_Metal1 where the diode joins only through Metal2
# or is missing. The kit's own deck is run on the Metal2 case too, and must
# pass it, or the test shows nothing that the kit's deck does not.
set -u
if [ $# -ne 1 ]; then
  echo "usage: antenna_faults.sh OUT" >&2
  exit 2
fi
out=$1
here=$(dirname "$0")
python=${PYTHON_EXE:-python3}
deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
status=0
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
for case in joined_m1 joined_m2 none; do
  "$python" "$here/antenna_gds.py" $case "$out/$case.gds" || { echo "FAIL $case: no layout"; exit 1; }
done

"$here/../scripts/antenna_strict.sh" "$out/joined_m1" "$out/joined_m1.gds" TOP > "$out/joined_m1.log" 2>&1
case $? in
  0) echo "pass joined_m1: $(grep -m 1 markers "$out/joined_m1.log")" ;;
  *) echo "FAIL joined_m1: the deck did not pass a protected gate (see $out/joined_m1.log)"; status=1 ;;
esac
for case in joined_m2 none; do
  "$here/../scripts/antenna_strict.sh" "$out/$case" "$out/$case.gds" TOP > "$out/$case.log" 2>&1
  result=$?
  if [ $result -ne 1 ]; then
    echo "FAIL $case: the deck ended $result, 1 expected (see $out/$case.log)"
    status=1
  elif ! grep -q "Ant.b_Metal1" "$out/$case.log"; then
    echo "FAIL $case: no Ant.b_Metal1 marker (see $out/$case.log)"
    status=1
  else
    echo "pass $case: $(grep -m 1 markers "$out/$case.log"), Ant.b_Metal1 among them"
  fi
done

klayout -b -r "$deck/antenna.drc" -rd input="$out/joined_m2.gds" -rd topcell=TOP \
  -rd report="$out/kit_joined_m2.lyrdb" > "$out/kit_joined_m2.log" 2>&1
if [ ! -s "$out/kit_joined_m2.lyrdb" ]; then
  echo "FAIL kit_joined_m2: the kit's deck wrote no report (see $out/kit_joined_m2.log)"
  status=1
elif grep -q "<item>" "$out/kit_joined_m2.lyrdb"; then
  echo "FAIL kit_joined_m2: the kit's deck flags the Metal2 case too, so the case shows no difference"
  status=1
else
  echo "pass kit_joined_m2: the kit's deck passes the gate whose diode joins on Metal2"
fi

# a deck that cannot run is no pass
"$here/../scripts/antenna_strict.sh" "$out/missing" "$out/none_such.gds" TOP > "$out/missing.log" 2>&1
result=$?
if [ $result -eq 2 ] && grep -q "FAIL missing" "$out/missing.log"; then
  echo "pass missing: $(cat "$out/missing.log")"
else
  echo "FAIL missing: ended $result on a missing layout"
  status=1
fi
exit $status
