#!/usr/bin/env bash
# Clock-path slew of one routed level against the constraints' limit
# (set_max_transition -clock_path), in both sign-off modes at the three
# corners, on sign-off's parasitics (no fill) and with the fill grounded,
# which bounds fill left floating. Fails on any pin over its limit and on
# any run that gives no result.
set -u
if [ $# -lt 5 ] || [ $# -gt 7 ]; then
  echo "usage: clock_slew.sh OUT LEVEL NETLIST PLAIN_PARASITICS FILLED_PARASITICS [SLICE_VIEWS [FILLED_SLICE_VIEWS]]" >&2
  exit 2
fi
out=$1 level=$2 netlist=$3 plain=$4 filled=$5 views=${6:-} filled_views=${7:-${6:-}}
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
sta=${STA_EXE:-sta}
command -v "$sta" > /dev/null || { echo "clock_slew: FAIL $sta is not on PATH" >&2; exit 1; }
root=$(cd "$(dirname "$0")/.." && pwd)
sdc=${SLEW_SDC:-$root/constraints/$level.sdc}
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
case $level in
  pbuf_slice) ;;
  pbuf) [ -n "$views" ] || { echo "clock_slew: FAIL the top needs the slice's timing views" >&2; exit 1; } ;;
  *) echo "clock_slew: FAIL unknown level $level" >&2; exit 1 ;;
esac

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [typ_1p20V_25C]=typ_1p20V_25C [fast_1p32V_m40C]=fast_1p32V_m55C)
declare -A view_corner=([slow_1p08V_125C]=slow [typ_1p20V_25C]=typ [fast_1p32V_m40C]=fast)
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

run() {
  local mode=$1 corner=$2 name=$3
  local libs="$cells/sg13g2_stdcell_$corner.lib $srams/${sram}_${sram_corner[$corner]}.lib"
  local folder=$plain spefs=$views
  [ $name = grounded ] && folder=$filled spefs=$filled_views
  [ -n "$spefs" ] && libs="$libs $spefs/pbuf_slice_${view_corner[$corner]}.lib"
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
      log=$out/${mode}_${corner}_$name.log
      result=$(cat "$out/${mode}_${corner}_$name.rc" 2> /dev/null || echo none)
      line=$(grep "^SLEW $mode $corner $name pins " "$log" 2> /dev/null)
      if [ "$result" != 0 ] || [ -z "$line" ]; then
        message=$(grep -m 1 -o 'clock_slew: FAIL.*' "$log" 2> /dev/null)
        echo "${message:-clock_slew: FAIL $mode $corner $name has no result (exit $result)} (see $log)" >&2
        status=1
        continue
      fi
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
