#!/usr/bin/env bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: scan_faults.sh OUT SLICE_NETLIST" >&2
  exit 2
fi
out=$1 slice=$2
here=$(dirname "$0")
check=$here/../scripts/scan_check.sh
mkdir -p "$out"
status=0
source "$(dirname "$0")/judge.sh"

expect() {
  local name=$1 message=$2 top=$3 high=$4
  shift 4
  "$check" "$out/$name" "$top" "$high" "$@" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}

# the good netlist
if "$check" "$out/good" scan_small "scan_en rst_n" "$here/cases/scan_small.v" > "$out/good.log" 2>&1; then
  echo "pass good: the small netlist passes"
else
  echo "FAIL good: the small netlist fails (see $out/good.log)"
  status=1
fi

# faults in copies of it
plant() {
  sed "$2" "$here/cases/scan_small.v" > "$out/$1.v"
  if cmp -s "$here/cases/scan_small.v" "$out/$1.v"; then
    echo "FAIL $1: the fault was not planted"
    status=1
  fi
}
plant broken 's/\.SCD(a_q)/.SCD(data_in)/'
expect broken "chain 0 breaks after 1 flops" scan_small "scan_en rst_n" "$out/broken.v"
plant crossing 's/flop_e (\.Q(e_q), \.CLK(reg_clk)/flop_e (.Q(e_q), .CLK(clk)/'
expect crossing "chain 1 is clocked by clk, reg_clk" scan_small "scan_en rst_n" "$out/crossing.v"
plant fork 's/\.SCD(scan_in\[1\])/.SCD(a_q)/'
expect fork "chain 0 breaks after 1 flops: 2 scan flops" scan_small "scan_en rst_n" "$out/fork.v"
plant enable 's/flop_b (\(.*\)\.SCE(scan_en)/flop_b (\1.SCE(1'"'"'b0)/'
expect enable "SCAN FAIL chain 0" scan_small "scan_en rst_n" "$out/enable.v"

# a flop of the slice that never shifts
if [ -f "$slice" ]; then
  python3 - "$slice" "$out/slice_enable.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"(sg13g2_sdfrbpq_1 [^;]*?\.SCE\()[^)]*\)", r"\g<1>1'b0)", text, count=1)
if count != 1:
    sys.exit("scan_faults: no scan flop to tie off")
open(sys.argv[2], "w").write(text)
PY
  expect slice_enable "SCAN FAIL chain" pbuf_slice "scan_en rst_n" "$out/slice_enable.v"
else
  echo "FAIL slice_enable: missing $slice"
  status=1
fi

exit $status
