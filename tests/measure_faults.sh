#!/usr/bin/env bash
set -u
if [ $# -ne 5 ]; then
  echo "usage: measure_faults.sh OUT SLICE_DEF TOP_DEF SLICE_LEF ROUTED_SLICE_DEF" >&2
  exit 2
fi
out=$1 slice_def=$2 top_def=$3 slice_lef=$4 routed_def=$5
: "${PDK_ROOT:?PDK_ROOT is not set}"
here=$(dirname "$0")
measure=$here/../scripts/measure_floorplan.sh
status=0
source "$(dirname "$0")/judge.sh"
mkdir -p "$out"

expect() {
  local name=$1 message=$2
  shift 2
  "$measure" "$@" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}

for file in "$slice_def" "$top_def" "$slice_lef" "$routed_def"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done
expect not_routed "FAIL not routed" "$slice_def"
# the last slice 10 um east, a channel of 39.76 um
awk '$1 == "-" && $2 == "u_slice3" && $3 == "pbuf_slice" && $6 == "(" { $7 += 10000 } { print }' \
  "$top_def" > "$out/wide_channel.def"
if cmp -s "$top_def" "$out/wide_channel.def"; then
  echo "FAIL wide_channel: u_slice3 was not moved"
  status=1
fi
expect wide_channel "FAIL channel u_slice2 to u_slice3 is 39.76 um" "$out/wide_channel.def" "$slice_lef"
# the outline of the earlier specification, 3,600 x 2,270.3 um, 1.59 times
# as wide as high
awk '$1 == "DIEAREA" { $0 = "DIEAREA ( 0 0 ) ( 3600000 2270300 ) ;" } { print }' \
  "$top_def" > "$out/old_outline.def"
if cmp -s "$top_def" "$out/old_outline.def"; then
  echo "FAIL old_outline: the die area was not changed"
  status=1
fi
expect old_outline "FAIL width / height 1.586 outside 1.90 to 2.10" "$out/old_outline.def" "$slice_lef"

# the SRAM's LEF with CLASS CORE, which would count its clock pins as flops
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
sed 's/^\(\s*CLASS\) BLOCK ;/\1 CORE ;/' "$sram_lef" > "$out/sram_core.lef"
if cmp -s "$sram_lef" "$out/sram_core.lef"; then
  echo "FAIL sram_core: the SRAM's class was not changed"
  status=1
fi
MEASURE_SRAM_LEF=$out/sram_core.lef \
  expect sram_core "FAIL 0 SRAMs found by their master's class, the targets give 4" "$routed_def"

# the clock pin of the first egress entry's gate left open
sed 's/ ( u_egress\.g_entry\\\[0\\\]\.u_entry_gate\.u_cell CLK )//' "$routed_def" > "$out/open_gate.def"
if cmp -s "$routed_def" "$out/open_gate.def"; then
  echo "FAIL open_gate: the gate's clock pin was not disconnected"
  status=1
fi
expect open_gate "FAIL 1 clock pins of clock gates have no clock arrival" "$out/open_gate.def"
exit $status
