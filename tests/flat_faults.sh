#!/usr/bin/env bash
set -u
if [ $# -ne 3 ]; then
  echo "usage: flat_faults.sh OUT TOP_NETLIST SLICE_NETLIST" >&2
  exit 2
fi
out=$1 top=$2 slice=$3
here=$(dirname "$0")
flat=$here/../scripts/flat_timing.sh
status=0
source "$(dirname "$0")/judge.sh"
mkdir -p "$out/no_spef"

expect() {
  local name=$1 message=$2
  shift 2
  "$flat" "$out/$name" "$@" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}

for file in "$top" "$slice"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done
expect missing_netlist "FAIL missing netlist" "$top" "$out/none.v" none none
expect unlinked "instances are not linked" "$top" "$top" none none
expect missing_spef "FAIL missing top SPEF" "$top" "$slice" "$out/no_spef" "$out/no_spef"
expect not_judged "FAIL not judged" "$top" "$slice" none none
expect missing_early_spef "FAIL missing top early SPEF" "$top" "$slice" none none "$out/no_spef" "$out/no_spef"
expect early_none "FAIL early parasitics are none" "$top" "$slice" none none none none
exit $status
