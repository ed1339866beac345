#!/usr/bin/env bash
set -u
if [ $# -lt 1 ]; then
  echo "usage: measure_floorplan.sh DEF [LEF...]" >&2
  exit 2
fi
def=$1
shift
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
openroad=${OPEN_EXE:-openroad}
command -v "$openroad" > /dev/null || { echo "measure: FAIL $openroad is not on PATH" >&2; exit 1; }
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
root=$(cd "$(dirname "$0")/.." && pwd)
export MEASURE_DEF=$def
sram_lef=${MEASURE_SRAM_LEF:-$srams/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef}
export MEASURE_LEFS="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_lef $*"
export MEASURE_LIBS="${MEASURE_LIBS:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}"
export MEASURE_RULES="${MEASURE_RULES:-$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules}"
level=$(sed -n 's/^DESIGN \([^ ]*\) ;.*/\1/p' "$def" 2>/dev/null | head -n 1)
export MEASURE_SDC="${MEASURE_SDC:-$root/constraints/$level.sdc}"
log=$(mktemp)
timeout 900 "$openroad" -no_init -exit "$root/scripts/measure_floorplan.tcl" > "$log" 2>&1
status=$?
grep -e '^measure:' -e 'Error' "$log"
if [ $status -ne 0 ] && ! grep -q 'measure: FAIL' "$log"; then
  tail -n 5 "$log"
  echo "measure: FAIL $def stopped with exit $status"
fi
rm -f "$log"
exit $status
