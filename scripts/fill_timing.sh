#!/usr/bin/env bash
set -u
if [ $# -lt 5 ] || [ $# -gt 7 ]; then
  echo "usage: fill_timing.sh OUT LEVEL NETLIST PLAIN_PARASITICS FILLED_PARASITICS [SLICE_VIEWS [FILLED_SLICE_VIEWS]]" >&2
  exit 2
fi
out=$1 level=$2 netlist=$3 plain=$4 filled=$5 views=${6:-} filled_views=${7:-${6:-}}
check_name=fill_timing
source "$(dirname "$0")/sta_level.sh"

# cases: name, corner, early SPEF, late SPEF
# The top's grounded and floating cases take the slice's views from the
# filled ones, since a Liberty view has no early and late parasitics.
slow=slow_1p08V_125C fast=fast_1p32V_m40C
# Floating fill is bounded, not extracted. Under grounded coupling a net's
# capacitance with a floating conductor lies between none and that of the
# conductor grounded, so hold takes early paths without fill and late ones
# with grounded fill: the fastest data against the slowest capture clock.
cases=(
  "plain $slow $plain/$slow.spef $plain/$slow.spef"
  "grounded $slow $filled/$slow.spef $filled/$slow.spef"
  "plain $fast $plain/$fast.spef $plain/$fast.spef"
  "grounded $fast $filled/$fast.spef $filled/$fast.spef"
  "floating $fast $plain/$fast.spef $filled/$fast.spef"
)

run() {
  local mode=$1 name=$2 corner=$3 early=$4 late=$5
  local folder=$views
  [ $name != plain ] && folder=$filled_views
  local libs=$(corner_libs $corner "$folder")
  env FILL_MODE=$mode FILL_CORNER=$corner FILL_CASE=$name FILL_DESIGN=$level \
    FILL_SDC="$root/constraints/$level.sdc" FILL_LIBS="$libs" FILL_NETLIST="$netlist" \
    FILL_EARLY_SPEF="$early" FILL_LATE_SPEF="$late" FILL_REPORTS="$out/${mode}_${corner}_$name" \
    timeout 1800 "$sta" -no_init -no_splash -exit -threads 1 "$root/scripts/fill_timing.tcl" \
    > "$out/${mode}_${corner}_$name.log" 2>&1
  echo $? > "$out/${mode}_${corner}_$name.rc"
}

mkdir -p "$out"
start=$SECONDS
for mode in func shift; do
  for entry in "${cases[@]}"; do
    run $mode $entry &
  done
  wait
done

# table: setup from the slow runs, hold from the fast ones
status=0
table=$out/table.txt
printf '%-6s %-16s %-6s %-9s %9s %10s %9s\n' mode corner check case WNS TNS "dWNS" > "$table"
for mode in func shift; do
  for entry in "${cases[@]}"; do
    set -- $entry
    name=$1 corner=$2
    log=$out/${mode}_${corner}_$name.log
    [ "$name" = plain ] && base=
    line=$(session_result "$out/${mode}_${corner}_$name" "FILL $mode $corner $name setup " \
      "$mode $corner $name") || { status=1; continue; }
    set -- $line
    if [ "$corner" = "$slow" ]; then check=setup wns=$6 tns=$7; else check=hold wns=$9 tns=${10}; fi
    [ "$name" = plain ] && base=$wns
    awk -v m=$mode -v c=$corner -v k=$check -v n=$name -v w=$wns -v t=$tns -v b="${base:-}" \
      'BEGIN { printf "%-6s %-16s %-6s %-9s %9.3f %10.3f %9s\n", m, c, k, n, w, t, b == "" ? "-" : sprintf("%+.3f", w - b) }' >> "$table"
    if awk -v w=$wns 'BEGIN { exit !(w < 0) }'; then
      echo "fill_timing: FAIL $check slack $wns ns in $mode at $corner with $name fill (see $log)" >&2
      status=1
    fi
  done
done
cat "$table"
echo "fill_timing: $level timed in $((SECONDS - start)) s"
exit $status
