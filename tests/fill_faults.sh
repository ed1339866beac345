#!/usr/bin/env bash
set -u
if [ $# -ne 1 ]; then
  echo "usage: fill_faults.sh OUT" >&2
  exit 2
fi
out=$1
python=${PYTHON_EXE:-python3}
scripts=$(cd "$(dirname "$0")/.." && pwd)/scripts
status=0
source "$(dirname "$0")/judge.sh"
rm -rf "$out"
mkdir -p "$out"

# a small top with a placed cell, a block and wires, and a bare 820 um die
"$python" - "$out" <<'EOF'
import sys
import klayout.db as db

out = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
um = lambda *values: [round(v * 1000) for v in values]
layer = lambda number, datatype=0: layout.layer(number, datatype)

cell = layout.create_cell("inv")
cell.shapes(layer(189, 4)).insert(db.Box(*um(0, 0, 10, 3.78)))
cell.shapes(layer(1)).insert(db.Box(*um(1, 0.5, 9, 1.5)))
cell.shapes(layer(5)).insert(db.Box(*um(4, 0, 4.5, 3.78)))
cell.shapes(layer(31)).insert(db.Box(*um(-0.2, 2, 10.2, 4.1)))
cell.shapes(layer(8)).insert(db.Box(*um(0, -0.22, 10, 0.22)))

block = layout.create_cell("blk")
block.shapes(layer(189, 4)).insert(db.Box(*um(0, 0, 60, 60)))
block.shapes(layer(10)).insert(db.Box(*um(10, 0, 10.3, 60)))

top = layout.create_cell("chip")
top.shapes(layer(189, 4)).insert(db.Box(*um(0, 0, 200, 200)))
for x, y in ((20, 20), (40, 20), (20, 120)):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(*um(x, y)))))
top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(*um(120, 120)))))
top.shapes(layer(10)).insert(db.Box(*um(100, 5, 100.3, 195)))
top.shapes(layer(30)).insert(db.Box(*um(5, 100, 195, 100.3)))
top.shapes(layer(126)).insert(db.Box(*um(5, 60, 195, 70)))
layout.write(f"{out}/chip.gds")

bare = db.Layout()
bare.dbu = 0.001
die = bare.create_cell("die")
for number in (1, 5, 8, 10, 30, 50, 67, 126):
    die.shapes(bare.layer(number, 0)).insert(db.Box(*um(0, 0, 820, 820)))
die.shapes(bare.layer(1, 22)).insert(db.Box(*um(0, 0, 410, 820)))
bare.write(f"{out}/die.gds")
EOF

fill() {
  "$python" "$scripts/fill.py" "$@" --level top --block blk --tile 100 --jobs 2
}

# the good case must pass, or no fault below means anything
if ! fill "$out/chip.gds" chip "$out/filled.gds" > "$out/good.log" 2>&1; then
  echo "FAIL good: fill of the small top failed (see $out/good.log)"
  exit 1
fi
echo "pass good: $(grep -m 1 'fill: pass' "$out/good.log")"

# copy the filled top with one planted fault
plant() {
  "$python" - "$out/filled.gds" "$out/$1.gds" "$1" <<'EOF'
import sys
import klayout.db as db

source, target, fault = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell("chip")
um = lambda *values: [round(v * 1000) for v in values]
if fault == "band":
    top.shapes(layout.layer(30, 22)).insert(db.Box(*um(0.5, 150, 2.5, 152)))
elif fault == "wire":
    top.shapes(layout.layer(10, 22)).insert(db.Box(*um(100.6, 150, 102.6, 152)))
elif fault == "cell":
    top.shapes(layout.layer(1, 22)).insert(db.Box(*um(45, 20.5, 47, 22.5)))
elif fault == "child":
    layout.cell("inv").shapes(layout.layer(8, 22)).insert(db.Box(*um(2, 1, 4, 3)))
elif fault == "long":
    top.shapes(layout.layer(10, 22)).insert(db.Box(*um(60, 150, 61, 155.5)))
elif fault == "grid":
    top.shapes(layout.layer(50, 22)).insert(db.Box(*um(80.002, 180, 82.002, 182)))
elif fault == "moved":
    wires = top.shapes(layout.layer(30, 0))
    wire = next(iter(wires.each()))
    wires.replace(wire, db.Box(*um(5, 101, 195, 101.3)))
elif fault == "placed":
    instance = next(i for i in top.each_inst() if i.cell.name == "inv")
    instance.transform(db.Trans(db.Vector(*um(0, 3.78))))
layout.write(target)
EOF
}

expect() {
  local name=$1 message=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}

for fault in band wire cell child long grid moved placed; do
  plant $fault
done
check() {
  fill "$out/chip.gds" chip "$out/$1.gds" --check-only
}
expect band "Metal3 filler in the 1.0 um band" check band
expect wire "Metal2 filler closer than 0.8 um to 10/0" check wire
expect cell "Activ filler over a placed cell" check cell
expect child "cell inv layer 8/22 holds 1 shapes, was 0" check child
expect long "Metal2 filler off its width range" check long
expect grid "Metal4 filler off its width range or off the grid" check grid
expect moved "the top cell layer 30/0 has its 1 shapes changed" check moved
expect placed "cell chip has instances moved or changed" check placed
expect no_top "fill: FAIL $out/chip.gds has no cell nochip" \
  "$python" "$scripts/fill.py" "$out/chip.gds" nochip "$out/x.gds"
expect no_file "fill: FAIL no file $out/none.gds" \
  "$python" "$scripts/fill.py" "$out/none.gds" chip "$out/x.gds"
expect small_space "fill: FAIL metal fill space 0.3" fill "$out/chip.gds" chip "$out/x.gds" --mfil-space 0.3

# density: the bare die is measured and fails the kit's limits, a missing
# layer or file stops
density() {
  "$python" "$scripts/density.py" "$out/die.gds" die "$@" --jobs 2
}
density --layers Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 \
  --parent 1700x900 --at 10,40 --at 850,40 > "$out/density.log" 2>&1
result=$?
if [ $result -ne 0 ] && grep -q "density: at 850.00,40.00 Metal2" "$out/density.log" &&
  grep -q "figures outside the kit's limits" "$out/density.log"; then
  echo "pass density: $(grep -m 1 'figures outside' "$out/density.log")"
else
  echo "FAIL density: the bare die was not measured, or passed (exit $result, see $out/density.log)"
  status=1
fi
expect no_layer "density: FAIL $out/die.gds has no layer TopMetal2 (134/0)" density
expect no_gds "density: FAIL cannot read $out/none.gds" \
  "$python" "$scripts/density.py" "$out/none.gds" die

exit $status
