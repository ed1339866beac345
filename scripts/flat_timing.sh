#!/usr/bin/env bash
set -u
if [ $# -ne 5 ]; then
  echo "usage: flat_timing.sh OUT TOP_NETLIST SLICE_NETLIST TOP_PARASITICS SLICE_PARASITICS" >&2
  exit 2
fi
out=$1 top_netlist=$2 slice_netlist=$3 top_parasitics=$4 slice_parasitics=$5
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
sta=${STA_EXE:-sta}
command -v "$sta" > /dev/null || { echo "flat_timing: FAIL $sta is not on PATH" >&2; exit 1; }
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram=RM_IHPSG13_2P_256x32_c2_bm_bist

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [fast_1p32V_m40C]=fast_1p32V_m55C)

# A parasitics folder holds CORNER.spef as sign-off writes it, or is "none",
# which leaves the result not judged.
spef() {
  if [ "$1" = none ]; then echo none; else echo "$1/$2.spef"; fi
}

mkdir -p "$out"
status=0
for mode in func shift; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    log=$out/${mode}_$corner.log
    env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=pbuf \
      FLAT_SLICES="u_slice0 u_slice1 u_slice2 u_slice3" FLAT_SDC="$root/constraints/pbuf.sdc" \
      FLAT_LIBS="$cells/sg13g2_stdcell_$corner.lib $srams/${sram}_${sram_corner[$corner]}.lib" \
      FLAT_NETLISTS="$top_netlist $slice_netlist" \
      FLAT_TOP_SPEF="$(spef "$top_parasitics" $corner)" FLAT_SLICE_SPEF="$(spef "$slice_parasitics" $corner)" \
      FLAT_REPORTS="$out/${mode}_$corner" \
      timeout 1200 "$sta" -no_init -no_splash -exit -threads 4 "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    result=$?
    line=$(grep '^FLAT .* setup ' "$log")
    if [ -n "$line" ]; then
      set -- $line
      printf '%-6s %-16s setup %8s ns (TNS %s)   hold %8s ns (TNS %s)\n' "$2" "$3" "$5" "$6" "$8" "$9"
    fi
    if [ $result -ne 0 ] || ! grep -q "^FLAT $mode $corner passes" "$log"; then
      message=$(grep -m 1 -o 'flat_timing: FAIL.*' "$log")
      echo "${message:-flat_timing: FAIL $mode $corner stopped with exit $result} (see $log)" >&2
      status=1
    fi
  done
done
exit $status
