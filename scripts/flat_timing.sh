#!/usr/bin/env bash
set -u
if [ $# -ne 5 ] && [ $# -ne 7 ]; then
  echo "usage: flat_timing.sh OUT TOP_NETLIST SLICE_NETLIST TOP_PARASITICS SLICE_PARASITICS [TOP_PLAIN SLICE_PLAIN]" >&2
  exit 2
fi
out=$1 top_netlist=$2 slice_netlist=$3 top_parasitics=$4 slice_parasitics=$5
top_plain=${6:-} slice_plain=${7:-}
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

# cases: name and corner
# Floating fill is bounded on the paths through the slices' pins, which the
# top's own fill timing check reads from views extracted with the fill
# grounded: early paths take both levels' parasitics without fill and late
# ones those with the fill grounded.
cases=("grounded slow_1p08V_125C" "grounded fast_1p32V_m40C")
[ -n "$top_plain" ] && cases+=("floating fast_1p32V_m40C")

mkdir -p "$out"
status=0
for mode in func shift; do
  for entry in "${cases[@]}"; do
    set -- $entry
    name=$1 corner=$2
    stem=${mode}_$corner
    early_top="" early_slice=""
    if [ $name = floating ]; then
      stem=${stem}_floating
      early_top=$(spef "$top_plain" $corner) early_slice=$(spef "$slice_plain" $corner)
    fi
    log=$out/$stem.log
    env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=pbuf \
      FLAT_SLICES="u_slice0 u_slice1 u_slice2 u_slice3" FLAT_SDC="$root/constraints/pbuf.sdc" \
      FLAT_LIBS="$cells/sg13g2_stdcell_$corner.lib $srams/${sram}_${sram_corner[$corner]}.lib" \
      FLAT_NETLISTS="$top_netlist $slice_netlist" \
      FLAT_TOP_SPEF="$(spef "$top_parasitics" $corner)" FLAT_SLICE_SPEF="$(spef "$slice_parasitics" $corner)" \
      FLAT_TOP_EARLY_SPEF="$early_top" FLAT_SLICE_EARLY_SPEF="$early_slice" \
      FLAT_REPORTS="$out/$stem" \
      timeout 1200 "$sta" -no_init -no_splash -exit -threads 4 "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    result=$?
    line=$(grep '^FLAT .* setup ' "$log")
    if [ -n "$line" ]; then
      set -- $line
      printf '%-6s %-16s %-9s setup %8s ns (TNS %s)   hold %8s ns (TNS %s)\n' "$2" "$3" "$name" "$5" "$6" "$8" "$9"
    fi
    if [ $result -ne 0 ] || ! grep -q "^FLAT $mode $corner passes" "$log"; then
      message=$(grep -m 1 -o 'flat_timing: FAIL.*' "$log")
      echo "${message:-flat_timing: FAIL $mode $corner $name stopped with exit $result} (see $log)" >&2
      status=1
    fi
  done
done
exit $status
