#!/usr/bin/env bash
set -eu
if [ $# -lt 4 ]; then
  echo "usage: scan_check.sh OUT TOP \"PORTS HELD HIGH\" NETLIST..." >&2
  exit 2
fi
out=$1 top=$2 high=$3
shift 3
: "${SIMULATE:?SIMULATE must name the simulation script}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
libs="${SCAN_LIBS:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}"

for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "scan_check: FAIL missing netlist $netlist" >&2; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
options=()
for lib in $libs; do options+=(--lib "$lib"); done
for port in $high; do options+=(--high "$port"); done
python3 "$(dirname "$0")/scan_chains.py" --top "$top" "${options[@]}" --out "$out" "$@"

"$SIMULATE" "$out/scan.log" scan_tb 1800 "$@" "$out/scan_tb.sv"
grep '^SCAN chain' "$out/scan.log"
