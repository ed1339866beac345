#!/usr/bin/env bash
set -u
if [ $# -ne 4 ]; then
  echo "usage: clock_slew_faults.sh OUT NETLIST PLAIN_PARASITICS FILLED_PARASITICS" >&2
  exit 2
fi
out=$1 netlist=$2 plain=$3 filled=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$here/..
sdc=$root/constraints/pbuf_slice.sdc
status=0
source "$here/judge.sh"
for file in "$netlist" "$plain/slow_1p08V_125C.spef" "$filled/slow_1p08V_125C.spef"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

slew() {
  local name=$1 message=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}

# a limit that the slice's tree breaks: 0.1 ns where it reaches 0.136
sed 's/^  set clock_transition 0.2$/  set clock_transition 0.1/' "$sdc" > "$out/tight.sdc"
grep -q "clock_transition 0.1$" "$out/tight.sdc" || { echo "FAIL the slice's SDC no longer sets clock_transition 0.2"; exit 1; }
slew tight_limit "clock_slew: FAIL [0-9]* clock pins over the limit of 0.1000 ns in func at slow_1p08V_125C (plain)" \
  env SLEW_SDC="$out/tight.sdc" "$root/scripts/clock_slew.sh" "$out/tight_limit" pbuf_slice "$netlist" "$plain" "$filled"

# constraints that set no limit on clock paths
grep -v "set_max_transition -clock_path" "$sdc" > "$out/bare.sdc"
slew no_limit "clock_slew: FAIL clock clk has no limit on its clock paths" \
  env SLEW_SDC="$out/bare.sdc" "$root/scripts/clock_slew.sh" "$out/no_limit" pbuf_slice "$netlist" "$plain" "$filled"

# a limit on one edge only, which the check does not read
sed 's/^set_max_transition -clock_path /set_max_transition -rise -clock_path /' "$sdc" > "$out/rise.sdc"
slew unparsed_limit "clock_slew: FAIL unparsed limit" \
  env SLEW_SDC="$out/rise.sdc" "$root/scripts/clock_slew.sh" "$out/unparsed_limit" pbuf_slice "$netlist" "$plain" "$filled"

# parasitics
mkdir -p "$out/half"
cp "$plain/slow_1p08V_125C.spef" "$out/half/"
slew missing_spef "clock_slew: FAIL missing $out/half/typ_1p20V_25C.spef" \
  "$root/scripts/clock_slew.sh" "$out/missing_spef" pbuf_slice "$netlist" "$out/half" "$filled"
mkdir -p "$out/bare"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  awk '{ print } /^\*END/ && ++nets == 50 { exit }' "$plain/$corner.spef" > "$out/bare/$corner.spef"
done
slew bare_spef "loaded nets have no parasitics" \
  "$root/scripts/clock_slew.sh" "$out/bare_spef" pbuf_slice "$netlist" "$out/bare" "$filled"

# a timer that ends without a result
printf '#!/bin/sh\nexit 0\n' > "$out/silent_sta"
chmod +x "$out/silent_sta"
slew no_report_line "clock_slew: FAIL func slow_1p08V_125C plain has no result" \
  env STA_EXE="$out/silent_sta" "$root/scripts/clock_slew.sh" "$out/no_report_line" pbuf_slice "$netlist" "$plain" "$filled"
exit $status
