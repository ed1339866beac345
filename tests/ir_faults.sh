#!/usr/bin/env bash
set -u
if [ $# -ne 1 ]; then
  echo "usage: ir_faults.sh OUT" >&2
  exit 2
fi
out=$1
here=$(dirname "$0")
check=$here/../scripts/ir_em.sh
cases=$here/cases
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
status=0
source "$(dirname "$0")/judge.sh"
rm -rf "$out"
mkdir -p "$out"

# the small grid's files in a copy NAME, with the layout DEF, or the case's own
run() {
  "$check" "$out/$1" "${2:-$cases/ir_small.def}" "$here/../signoff/pbuf_slice.limits.toml" "$out/$1.tables" "$cells" \
    > "$out/$1.log" 2>&1
}

copy() {
  cp -r "$cases/ir_small" "$out/$1"
}

expect() {
  local name=$1 message=$2
  run "$name" "${3:-}"
  judge "$name" "$message" $?
}

# The good grid has a Via4 array whose segments end off the via, where the
# solver merged its cut nodes, as at the SRAMs' supply pins.
copy good
if run good; then
  echo "pass good: the small grid passes"
else
  echo "FAIL good: the small grid fails (see $out/good.log)"
  status=1
fi

# faults in copies of the grid's files, held to the slice's drop limit
copy wire_density
sed -i 's/^\(Metal1,23.0750,40.0000,Metal1,60.0000,40.0000\),1.000e-04$/\1,3.000e-04/' "$out/wire_density/VDD.current.csv"
expect wire_density "VDD Metal1 at (41.5375, 40): .* mA/um over .*, needs"

copy via_density
sed -i 's/^\(Metal5,20.0000,50.0000,TopMetal1,20.0000,50.0000\),3.600e-04$/\1,9.000e-03/' "$out/via_density/VDD.current.csv"
expect via_density "VDD TopVia1 at (20, 50): .* mA a cut over .* with 12 cuts, needs"

copy via_array
awk -F, -v OFS=, '$1 == "Metal4" && $2 == "23.0750" && $4 == "Metal5" { $7 = sprintf("%.3e", $7 * 100) } { print }' \
  "$cases/ir_small/VDD.current.csv" > "$out/via_array/VDD.current.csv"
expect via_array "VDD Via4 at (23.075, 50): .* mA a cut over 0.24 with 54 cuts, needs"

copy via_reach
echo "Metal4,23.0750,44.0000,Metal5,22.1150,48.8000,1.000e-06" >> "$out/via_reach/VDD.current.csv"
expect via_reach "no Via4 via of VDD within the solver's reach of (23.075, 44)"

copy via_unrated
sed 's/^\( *NEW Metal5 3000 + SHAPE STRIPE ( 20000 50000 ) via5_6_4000_3000_3_4_840_840\)$/\1\n      NEW Metal4 0 + SHAPE STRIPE ( 60000 50000 ) via4_5_4420_3000_6_9_480_480/' \
  "$cases/ir_small.def" > "$out/via_unrated.def"
expect via_unrated "VDD Via4 via at (60, 50) has no segment of the solver" "$out/via_unrated.def"

copy drop
sed -i 's/^\(u_cell_b,.*\),1.199410$/\1,1.194000/' "$out/drop/VDD.voltage.csv"
expect drop "VDD drops .* at u_cell_b"

copy feeds
sed -i 's/"u_cell_a" "1.2e-04"/"u_cell_a" "2.4e-04"/' "$out/feeds/VDD.tcl"
expect feeds "VDD feeds carry 0.45 mA, the loads draw 0.575 mA"

copy unparsed
echo "Metal1,80,40,Metal1,81" >> "$out/unparsed/VSS.current.csv"
expect unparsed "unparsed line 12"

copy unknown_layer
echo "Metal9,20,50,Metal9,30,50,0.001" >> "$out/unknown_layer/VDD.current.csv"
expect unknown_layer "layer Metal9 is not in the technology LEF"

copy off_grid
echo "Metal5,20,70,Metal5,30,70,0.001" >> "$out/off_grid/VDD.current.csv"
expect off_grid "segment on Metal5 at (20, 70) lies on no wire of VDD"

copy unknown_pin
echo "u_cell_x,VDD,Metal1,1.0000,1.0000,1.199900" >> "$out/unknown_pin/VDD.voltage.csv"
expect unknown_pin "u_cell_x VDD is not in the layout"

copy columns
sed -i '1s/$/,Slack/; 2,$s/$/,0/' "$out/columns/VSS.voltage.csv"
expect columns "unconfirmed columns"

copy missing
rm "$out/missing/VSS.voltage.csv"
expect missing "missing .*VSS.voltage.csv"

copy no_script
rm "$out/no_script/VDD.tcl"
expect no_script "missing .*VDD.tcl"

# With --taps each feed is a stub from the die edge. The small grid's feed
# is a TopMetal1 stripe across the whole die, 4 um wide and 100 um long, so
# at 1 ohm a square its own drop breaks the limit; without
# the solver's resistances its drop can't be judged; and it has no bridge.
taps() {
  "$check" --taps "$out/$1" "$cases/ir_small.def" "$here/../signoff/pbuf_slice.limits.toml" "$out/$1.tables" "$cells" \
    > "$out/$1.log" 2>&1
  judge "$1" "$2" $?
}
copy taps_drop
for net in VDD VSS; do
  echo 'set ::so::ohms [list "Metal5" "0.103" "TopMetal1" "1.0"]' >> "$out/taps_drop/$net.tcl"
done
taps taps_drop "VDD drops .* of it along a tap's stub), over"

copy taps_no_bridge
for net in VDD VSS; do
  echo 'set ::so::ohms [list "Metal5" "0.103" "TopMetal1" "0.0001"]' >> "$out/taps_no_bridge/$net.tcl"
done
taps taps_no_bridge "no bridge north or south of the core"

copy taps_no_ohms
taps taps_no_ohms "gives TopMetal1 no resistance, which the taps' stubs need"

exit $status
