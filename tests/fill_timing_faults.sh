#!/usr/bin/env bash
set -u
if [ $# -ne 4 ]; then
  echo "usage: fill_timing_faults.sh OUT DEF NETLIST PARASITICS" >&2
  exit 2
fi
out=$1 def=$2 netlist=$3 parasitics=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$here/..
: "${PDK_ROOT:?PDK_ROOT is not set}"
open=${OPEN_EXE:-openroad}
: "${FLOW_HOME:?FLOW_HOME is not set}"
python=${PYTHON_EXE:-python3}
export RCX_RULES=${RCX_RULES:-$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules}
export FILL_LEFS="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
status=0
source "$here/judge.sh"
for file in "$def" "$netlist" "$parasitics/slow_1p08V_125C.spef" "$parasitics/fast_1p32V_m40C.spef"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

extract() {
  local name=$1 rects=$2 message=$3
  env FILL_DEF="$def" FILL_RECTS="$rects" FILL_OUT="$out/$name" \
    "$open" -no_splash -no_init -exit "$root/flow/tcl/fill_extract.tcl" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}

# converter
"$python" - "$out/unfilled.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
top = layout.create_cell("pbuf_slice")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
EOF
"$python" "$root/scripts/fill_rects.py" "$out/unfilled.gds" "$out/unfilled.rects" > "$out/no_fill_in_gds.log" 2>&1
judge no_fill_in_gds "FAIL .* holds no shape on datatype 22" $?

# extraction
extract missing_rects "$out/none.rects" "no file $out/none.rects"
: > "$out/empty.rects"
extract empty_rects "$out/empty.rects" "does not begin with its units"
echo "units 1000" > "$out/header.rects"
extract no_metal "$out/header.rects" "no metal fill in"
printf 'units 1000\nActiv 0 0 2000 2000\n' > "$out/front.rects"
extract front_end_only "$out/front.rects" "no metal fill in"
printf 'units 1000\nMetal9 0 0 2000 2000\n' > "$out/unknown.rects"
extract unknown_layer "$out/unknown.rects" "fill on Metal9, which is no metal layer"

# timing
timing() {
  local name=$1 message=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}
mkdir -p "$out/half"
cp "$parasitics/slow_1p08V_125C.spef" "$out/half/"
timing missing_spef "fill_timing: FAIL missing $out/half/fast_1p32V_m40C.spef" \
  "$root/scripts/fill_timing.sh" "$out/missing_spef" pbuf_slice "$netlist" "$parasitics" "$out/half"
mkdir -p "$out/bare"
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  awk '{ print } /^\*END/ && ++nets == 50 { exit }' "$parasitics/$corner.spef" > "$out/bare/$corner.spef"
done
timing bare_spef "loaded nets have no parasitics" \
  "$root/scripts/fill_timing.sh" "$out/bare_spef" pbuf_slice "$netlist" "$parasitics" "$out/bare"
printf '#!/bin/sh\nexit 0\n' > "$out/silent_sta"
chmod +x "$out/silent_sta"
timing no_report_line "fill_timing: FAIL func slow_1p08V_125C plain has no result" \
  env STA_EXE="$out/silent_sta" "$root/scripts/fill_timing.sh" "$out/no_report_line" pbuf_slice "$netlist" "$parasitics" "$parasitics"

# repair gate on the table
cat > "$out/table.txt" <<'EOF2'
mode   corner           check  case            WNS        TNS      dWNS
func   slow_1p08V_125C  setup  plain         0.910      0.000    +0.000
func   slow_1p08V_125C  setup  grounded      0.880      0.000    -0.030
func   fast_1p32V_m40C  hold   plain         0.084      0.000    +0.000
func   fast_1p32V_m40C  hold   grounded      0.098      0.000    +0.014
func   fast_1p32V_m40C  hold   floating      0.080      0.000    -0.004
shift  slow_1p08V_125C  setup  plain        28.064      0.000    +0.000
shift  slow_1p08V_125C  setup  grounded     27.837      0.000    -0.227
shift  fast_1p32V_m40C  hold   plain         0.084      0.000    +0.000
shift  fast_1p32V_m40C  hold   grounded      0.098      0.000    +0.014
shift  fast_1p32V_m40C  hold   floating      0.010      0.000    -0.074
EOF2
misses() {
  local name=$1 message=$2 table=$3
  python3 "$root/scripts/fill_misses.py" "$table" 0.3 0.02 "$out/$name.txt" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}
misses missing_table "cannot read $out/none.txt" "$out/none.txt"
head -n 10 "$out/table.txt" > "$out/cut_table.txt"
misses cut_row "has no row for shift hold floating" "$out/cut_table.txt"
sed '3s/0.880/n\/a/' "$out/table.txt" > "$out/bad_slack.txt"
misses unparsed_slack "line 3 has no slack" "$out/bad_slack.txt"
sed 1d "$out/table.txt" > "$out/headless.txt"
misses no_heading "does not begin with the table's heading" "$out/headless.txt"
python3 "$root/scripts/fill_misses.py" "$out/table.txt" 0.3 0.02 "$out/hold_miss.txt" > "$out/hold_miss.log" 2>&1
if [ "$(cat "$out/hold_miss.txt" 2> /dev/null)" = "setup 0 hold 1" ]; then
  echo "pass hold_miss: $(cat "$out/hold_miss.log")"
else
  echo "FAIL hold_miss: a floating hold slack of 0.010 ns under a margin of 0.02 ns was not a miss (see $out/hold_miss.log)"
  status=1
fi
exit $status
