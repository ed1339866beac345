#!/usr/bin/env bash
set -u
if [ $# -lt 4 ]; then
  echo "usage: cell_kinds_faults.sh OUT NETLIST DEF TECH_LEF [LEF...]" >&2
  exit 2
fi
out=$1 netlist=$2 def=$3
shift 3
lefs=()
for lef in "$@"; do lefs+=(--lef "$lef"); done
script=$(dirname "$0")/../scripts/cell_kinds.py
openroad=${OPEN_EXE:-openroad}
status=0
source "$(dirname "$0")/judge.sh"
mkdir -p "$out"

expect() {
  local name=$1 message=$2 synth=$3
  shift 3
  local stages=()
  for stage in "$@"; do stages+=(--stage "$stage"); done
  timeout 600 "$openroad" -python -exit "$script" "${lefs[@]}" --synth "$synth" "${stages[@]}" \
    --out "$out/$name" > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}

for file in "$netlist" "$def" "$@"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done

# the unchanged inputs pass
if ! timeout 600 "$openroad" -python -exit "$script" "${lefs[@]}" --synth "$netlist" --stage "$def" \
  --out "$out/clean" > "$out/clean.log" 2>&1; then
  echo "FAIL clean: the check stopped on the unchanged inputs (see $out/clean.log)"
  status=1
fi

expect missing_def "FAIL missing $out/none.def" "$netlist" "$def" "$out/none.def"
expect missing_netlist "FAIL missing $out/none.v" "$out/none.v" "$def"

# the last tenth of the file cut off
head -c $(( $(wc -c < "$def") * 9 / 10 )) "$def" > "$out/cut.def"
expect cut "ends before END DESIGN" "$netlist" "$out/cut.def"

# a cell whose master no LEF holds
awk '!done && $1 == "-" && $3 ~ /^sg13g2_nand2_1$/ { $3 = "sg13g2_nand2_9"; done = 1 } { print }' \
  "$def" > "$out/unknown_master.def"
expect unknown_master "places cells that no LEF holds, such as sg13g2_nand2_9" "$netlist" "$out/unknown_master.def"

# a stage of another design
sed 's/^DESIGN [^ ]* ;/DESIGN pbuf ;/' "$def" > "$out/other_design.def"
expect other_design "has no module pbuf" "$netlist" "$out/other_design.def"

# repair buffers under a name that no step gives
sed 's/\brebuffer\([0-9]\)/patch\1/g' "$def" > "$out/renamed.def"
if cmp -s "$def" "$out/renamed.def"; then
  echo "FAIL renamed: no cell was renamed"
  status=1
fi
expect renamed "cells of no known kind" "$netlist" "$out/renamed.def"
exit $status
