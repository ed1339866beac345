#!/usr/bin/env bash
set -u
if [ $# -ne 4 ]; then
  echo "usage: views_faults.sh OUT VIEWS_DIR SLICE_DEF TOP_DEF" >&2
  exit 2
fi
out=$1 views=$2 slice_def=$3 top_def=$4
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
python=${PYTHON_EXE:-python3}
check=$(cd "$(dirname "$0")/.." && pwd)/scripts/check_views.py
slice=$views/pbuf_slice
libs=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
libs=$libs,$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
sdc=$(cd "$(dirname "$0")/.." && pwd)/constraints/pbuf_slice.sdc
status=0
source "$(dirname "$0")/judge.sh"

for file in "$slice/pbuf_slice.v" "$slice/pbuf_slice_slow.spef" "$slice/pbuf_slice_slow.lib" \
  "$slice/pbuf_slice_fast.lib" "$slice/pbuf_slice.gds" "$views/pbuf/pbuf.gds" "$slice_def" "$top_def"; do
  [ -f "$file" ] || { echo "FAIL missing $file, run make views first"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# a views folder of the slice at the slow corner, with the good netlist and SPEF
views_of() {
  local name=$1
  mkdir -p "$out/$name"
  ln -s "$slice/pbuf_slice.v" "$out/$name/pbuf_slice.v"
  ln -s "$slice/pbuf_slice_slow.spef" "$out/$name/pbuf_slice_slow.spef"
  cp "$slice/pbuf_slice_slow.lib" "$out/$name/pbuf_slice_slow.lib"
}

liberty() {
  "$python" "$check" liberty --design pbuf_slice --views "$out/$1" --sdc "$sdc" --libs "slow=$libs" \
    --ports 'cell_*' 'credit_*' 'eg_*' --work "$out/$1/work"
}

expect() {
  local name=$1 message=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}

# add 50 ps to a port's setup, or drop its arcs
edit() {
  "$python" - "$@" <<'EOF'
import re
import sys

path, port, change = sys.argv[1:]
text = open(path).read()
start = text.index(f'pin("{port}")')
end = text.index("\n    pin(", start)
block = text[start:end]
if change == "setup":
    at = block.index("timing_type : setup_rising")
    head, tail = block[:at], block[at:]
    values = tail.index("values(")
    close = tail.index(");", values)
    shifted = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.05:.5f}", tail[values:close])
    block = head + tail[:values] + shifted + tail[close:]
else:
    block = block[:block.index("timing()")] + "}\n"
open(path, "w").write(text[:start] + block + text[end:])
EOF
}

# clear a cell of a GDS, as a merge that missed its layout leaves it
clear_cell() {
  "$python" - "$@" <<'EOF'
import sys
import klayout.db as db

source, cell, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
layout.cell(cell).clear()
layout.write(target)
EOF
}

views_of good
expect_pass() {
  if liberty good > "$out/good.log" 2>&1; then
    echo "pass good: $(grep -m 1 'within' "$out/good.log")"
  else
    echo "FAIL good: the unchanged views fail (see $out/good.log)"
    status=1
  fi
}
expect_pass

views_of other_corner
cp "$slice/pbuf_slice_fast.lib" "$out/other_corner/pbuf_slice_slow.lib"
expect other_corner "FAIL pbuf_slice slow .*: miss" liberty other_corner

views_of edited_value
edit "$out/edited_value/pbuf_slice_slow.lib" eg_ready setup
expect edited_value "FAIL pbuf_slice slow eg_ready setup rise: miss" liberty edited_value

views_of missing_arc
edit "$out/missing_arc/pbuf_slice_slow.lib" credit_return arcs
expect missing_arc "FAIL pbuf_slice slow credit_return late rise: missing arc" liberty missing_arc

views_of missing_spef
rm "$out/missing_spef/pbuf_slice_slow.spef"
expect missing_spef "FAIL missing .*pbuf_slice_slow.spef" liberty missing_spef

views_of cut_liberty
head -c 500000 "$slice/pbuf_slice_slow.lib" > "$out/cut_liberty/pbuf_slice_slow.lib"
expect cut_liberty "FAIL .*cut_liberty/pbuf_slice_slow.lib: " liberty cut_liberty

views_of no_timer
expect no_timer "FAIL .*not on PATH" env STA_EXE=/nonexistent/sta "$python" "$check" liberty --design pbuf_slice \
  --views "$out/no_timer" --sdc "$sdc" --libs "slow=$libs" --ports 'eg_*' --work "$out/no_timer/work"

clear_cell "$slice/pbuf_slice.gds" RM_IHPSG13_2P_256x32_c2_bm_bist "$out/empty_sram.gds"
expect empty_sram "RM_IHPSG13_2P_256x32_c2_bm_bist in pbuf_slice is empty" \
  "$python" "$check" gds "$out/empty_sram.gds" "$slice_def"

clear_cell "$views/pbuf/pbuf.gds" pbuf_slice "$out/empty_slice.gds"
expect empty_slice "pbuf_slice in pbuf is empty" "$python" "$check" gds "$out/empty_slice.gds" "$top_def" "$slice_def"

# the top's supply pins in its abstract: the unchanged LEF passes, and a
# whole-die obstruction on TopMetal2 (as release 1.0 wrote it), a pin moved
# off the edge onto the ring (as release 1.0 drew its taps) and a missing
# pin fail
lef=$views/pbuf/pbuf.lef
tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
taps=$(cd "$(dirname "$0")/.." && pwd)/scripts/lef_taps.py
lef_check() {
  "$python" "$taps" check "$1" --tech-lef "$tech_lef" --pins VDD=6 VSS=6
}
if lef_check "$lef" > "$out/lef_good.log" 2>&1; then
  echo "pass lef_good: $(tail -n 1 "$out/lef_good.log")"
else
  echo "FAIL lef_good: the unchanged LEF fails (see $out/lef_good.log)"
  status=1
fi
"$python" - "$lef" "$out" <<'EOF'
import re
import sys

lef, out = sys.argv[1:]
text = open(lef).read()
obs = text.index("\n  OBS\n")
layer = re.compile(r"(    LAYER TopMetal2 ;\n)((?:     RECT .*\n)+)").search(text, obs)
size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
whole = f"{layer.group(1)}     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
open(f"{out}/whole_obstruction.lef", "w").write(text[:layer.start()] + whole + text[layer.end():])
rect = re.compile(r"RECT  ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;")
first = rect.search(text, text.index("  PIN VDD\n"))
x0, y0, x1, y1 = (float(value) for value in first.groups())
shift = 12 if y0 == 0 else -12
moved = f"RECT  {x0:g} {y0 + shift:g} {x1:g} {y1 + shift:g} ;"
open(f"{out}/inner_pin.lef", "w").write(text[:first.start()] + moved + text[first.end():])
port = text.index("    PORT\n", text.index("  PIN VSS\n"))
end = text.index("    END\n", port) + len("    END\n")
open(f"{out}/missing_pin.lef", "w").write(text[:port] + text[end:])
EOF
expect lef_whole_obstruction "FAIL whole_obstruction.lef: VDD pin on TopMetal2 .* lies under or beside obstruction" \
  lef_check "$out/whole_obstruction.lef"
expect lef_inner_pin "FAIL inner_pin.lef: VDD pin on TopMetal2 .* does not touch the die boundary" \
  lef_check "$out/inner_pin.lef"
expect lef_missing_pin "FAIL missing_pin.lef: VSS has 5 supply pins, 6 expected" lef_check "$out/missing_pin.lef"
exit $status
