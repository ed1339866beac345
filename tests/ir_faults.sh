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
status=0
rm -rf "$out"
mkdir -p "$out"

run() {
  "$check" "$out/$1" "$cases/ir_small.def" "$here/../signoff/pbuf_slice.limits.toml" > "$out/$1.log" 2>&1
}

copy() {
  cp -r "$cases/ir_small" "$out/$1"
}

expect() {
  local name=$1 message=$2
  if run "$name"; then
    echo "FAIL $name: the check passed"
    status=1
  elif ! grep -q -- "$message" "$out/$name.log"; then
    echo "FAIL $name: stopped without '$message' (see $out/$name.log)"
    status=1
  else
    echo "pass $name: $(grep -m 1 -- "$message" "$out/$name.log")"
  fi
}

copy good
if run good; then
  echo "pass good: the small grid passes"
else
  echo "FAIL good: the small grid fails (see $out/good.log)"
  status=1
fi

# faults in copies of the grid's files, held to the slice's drop limit
copy wire_density
sed -i 's/^Metal1,80,40,Metal1,60,40,0.00015$/Metal1,80,40,Metal1,60,40,0.0003/' "$out/wire_density/VDD.current.csv"
expect wire_density "VDD Metal1 at (80, 40): .* mA/um over"

copy via_density
sed -i 's/^TopMetal1,20,50,Metal5,20,50,0.007$/TopMetal1,20,50,Metal5,20,50,0.009/' "$out/via_density/VDD.current.csv"
expect via_density "VDD TopVia1 at (20, 50): .* mA a cut over"

copy drop
sed -i 's/^\(u_cell_b,.*\),1.19941$/\1,1.1940/' "$out/drop/VDD.voltage.csv"
expect drop "VDD drops .* at u_cell_b"

copy unparsed
echo "Metal1,80,40,Metal1,81" >> "$out/unparsed/VSS.current.csv"
expect unparsed "unparsed line 12"

copy unknown_layer
echo "Metal9,20,50,Metal9,30,50,0.001" >> "$out/unknown_layer/VDD.current.csv"
expect unknown_layer "layer Metal9 is not in the technology LEF"

copy off_grid
echo "Metal5,20,70,Metal5,30,70,0.001" >> "$out/off_grid/VDD.current.csv"
expect off_grid "segment on Metal5 at (20, 70) lies on no wire of VDD"

copy columns
sed -i '1s/$/,Slack/; 2,$s/$/,0/' "$out/columns/VSS.voltage.csv"
expect columns "unconfirmed columns"

copy missing
rm "$out/missing/VSS.voltage.csv"
expect missing "missing .*VSS.voltage.csv"

exit $status
