# set-up of the per-level timing checks, which set check_name, level and
# views before they source it
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
sta=${STA_EXE:-sta}
command -v "$sta" > /dev/null || { echo "$check_name: FAIL $sta is not on PATH" >&2; exit 1; }
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
case $level in
  pbuf_slice) ;;
  pbuf) [ -n "$views" ] || { echo "$check_name: FAIL the top needs the slice's timing views" >&2; exit 1; } ;;
  *) echo "$check_name: FAIL unknown level $level" >&2; exit 1 ;;
esac

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [typ_1p20V_25C]=typ_1p20V_25C [fast_1p32V_m40C]=fast_1p32V_m55C)
declare -A view_corner=([slow_1p08V_125C]=slow [typ_1p20V_25C]=typ [fast_1p32V_m40C]=fast)

# corner_libs CORNER [VIEWS]: the Liberty files of one corner, with the
# slice's view from the folder VIEWS where it is given
corner_libs() {
  local corner=$1 folder=${2:-}
  local libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib"
  libs="$libs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${sram_corner[$corner]}.lib"
  [ -n "$folder" ] && libs="$libs $folder/pbuf_slice_${view_corner[$corner]}.lib"
  echo "$libs"
}

# session_result STEM PREFIX WHAT: the result line of the session whose log
# and exit status are STEM.log and STEM.rc, the line that begins with
# PREFIX; a session that failed or printed no such line is reported as
# WHAT, and the call returns 1
session_result() {
  local stem=$1 prefix=$2 what=$3
  local result line message
  result=$(cat "$stem.rc" 2> /dev/null || echo none)
  line=$(grep "^$prefix" "$stem.log" 2> /dev/null)
  if [ "$result" != 0 ] || [ -z "$line" ]; then
    message=$(grep -m 1 -o "$check_name: FAIL.*" "$stem.log" 2> /dev/null)
    echo "${message:-$check_name: FAIL $what has no result (exit $result)} (see $stem.log)" >&2
    return 1
  fi
  echo "$line"
}
