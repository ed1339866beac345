#!/usr/bin/env bash
set -u
if [ $# -lt 5 ] || [ $# -gt 7 ]; then
  echo "usage: clock_slew.sh OUT LEVEL NETLIST PLAIN_PARASITICS FILLED_PARASITICS [SLICE_VIEWS [FILLED_SLICE_VIEWS]]" >&2
  exit 2
fi
out=$1 level=$2 netlist=$3 plain=$4 filled=$5 views=${6:-} filled_views=${7:-${6:-}}
check_name=clock_slew
source "$(dirname "$0")/sta_level.sh"
sdc=${SLEW_SDC:-$root/constraints/$level.sdc}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

run() {
  local mode=$1 corner=$2 name=$3
  local folder=$plain spefs=$views
  [ $name = grounded ] && folder=$filled spefs=$filled_views
  local libs=$(corner_libs $corner "$spefs")
  env SLEW_MODE=$mode SLEW_CORNER=$corner SLEW_CASE=$name SLEW_DESIGN=$level SLEW_SDC="$sdc" \
    SLEW_LIBS="$libs" SLEW_NETLIST="$netlist" SLEW_SPEF="$folder/$corner.spef" \
    SLEW_REPORTS="$out/${mode}_${corner}_$name" \
    timeout 1800 "$sta" -no_init -no_splash -exit -threads 1 "$root/scripts/clock_slew.tcl" \
    > "$out/${mode}_${corner}_$name.log" 2>&1
  echo $? > "$out/${mode}_${corner}_$name.rc"
}

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
for mode in func shift; do
  for corner in $corners; do
    for name in plain grounded; do
      run $mode $corner $name &
    done
  done
  wait
done

status=0
table=$out/table.txt
printf '%-6s %-16s %-9s %6s %5s %8s %7s  %s\n' mode corner case pins over worst limit pin > "$table"
for mode in func shift; do
  for corner in $corners; do
    for name in plain grounded; do
      line=$(session_result "$out/${mode}_${corner}_$name" "SLEW $mode $corner $name pins " \
        "$mode $corner $name") || { status=1; continue; }
      set -- $line
      pins=$6 over=$8 worst=${10} limit=${12} pin=${14}
      printf '%-6s %-16s %-9s %6s %5s %8s %7s  %s\n' $mode $corner $name $pins $over $worst $limit $pin >> "$table"
      if [ "$over" != 0 ]; then
        echo "clock_slew: FAIL $over clock pins over the limit of $limit ns in $mode at $corner ($name), worst $pin $worst ns (see $out/${mode}_${corner}_$name/pins.rpt)" >&2
        status=1
      fi
    done
  done
done
cat "$table"
echo "clock_slew: $level read in $((SECONDS - start)) s"
exit $status
