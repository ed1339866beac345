#!/usr/bin/env bash
set -u
if [ $# -lt 4 ]; then
  echo "usage: simulate.sh LOG TOP SECONDS FILE... [+plusarg]" >&2
  exit 2
fi
log=$1 top=$2 seconds=$3
shift 3

: "${PDK_ROOT:?PDK_ROOT is not set}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "simulate.sh: missing $file" >&2; exit 1; }
done
command -v poppy > /dev/null || { echo "simulate.sh: poppy is not on PATH" >&2; exit 1; }

mkdir -p "$(dirname "$log")"
library=()
for file in "${models[@]}"; do library+=(-v "$file"); done
timeout "$seconds" poppy sim "$@" "${library[@]}" -nospecify --timescale 1ns/1ps --top "$top" --threads 4 --seed 1 > "$log" 2>&1
status=$?
# A bench passes on exit 0 with RESULT PASS as its last result line.
result=$(grep '^RESULT ' "$log" | tail -n 1)
if [ $status -eq 124 ]; then
  echo "simulate.sh: $top timed out after $seconds s (see $log)" >&2
  exit 1
fi
if [ $status -ne 0 ] || [ "$result" != "RESULT PASS" ] || grep -q '^RESULT FAIL' "$log"; then
  grep -E 'FAIL|error|Error' "$log" | head -20 >&2
  echo "simulate.sh: $top failed, exit $status, ${result:-no RESULT line} (see $log)" >&2
  exit 1
fi
echo "$top: $result"
