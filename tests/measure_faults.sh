#!/usr/bin/env bash
set -u
if [ $# -ne 4 ]; then
  echo "usage: measure_faults.sh OUT SLICE_DEF TOP_DEF SLICE_LEF" >&2
  exit 2
fi
out=$1 slice_def=$2 top_def=$3 slice_lef=$4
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

for file in "$slice_def" "$top_def" "$slice_lef"; do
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
exit $status
