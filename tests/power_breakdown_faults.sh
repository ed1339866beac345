#!/usr/bin/env bash
set -u
if [ $# -ne 4 ]; then
  echo "usage: power_breakdown_faults.sh OUT TOP_RUN SLICE_RUN TABLES" >&2
  exit 2
fi
out=$1 top=$2 slice=$3 tables=$4
script=$(dirname "$0")/../scripts/power_breakdown.py
python=${PYTHON_EXE:-python3}
status=0
source "$(dirname "$0")/judge.sh"
mkdir -p "$out"

for file in "$top/power/instances.tsv" "$top/activity/activity.tcl" "$slice/power/instances.tsv" \
  "$slice/activity/activity.tcl" "$tables/pbuf/layout.tsv" "$tables/pbuf_slice/layout.tsv"; do
  [ -f "$file" ] || { echo "FAIL missing $file (run make power-breakdown first)"; exit 1; }
done

# run NAME with the slice's inputs as given in the remaining arguments
run() {
  local name=$1 power=$2 activity=$3 table=$4
  timeout 600 "$python" "$script" \
    --top-power "$top/power/instances.tsv" --top-activity "$top/activity/activity.tcl" \
    --top-table "$tables/pbuf/layout.tsv" --top-outline "$tables/pbuf/outline.tsv" \
    --slice-power "$power" --slice-activity "$activity" \
    --slice-table "$table" --slice-outline "$tables/pbuf_slice/outline.tsv" \
    --out "$out/$name" > "$out/$name.log" 2>&1
}

expect() {
  local name=$1 message=$2
  shift 2
  run "$name" "$@"
  judge "$name" "$message" $?
}

power=$slice/power/instances.tsv
activity=$slice/activity/activity.tcl
table=$tables/pbuf_slice/layout.tsv

# the unchanged inputs pass
if ! run clean "$power" "$activity" "$table"; then
  echo "FAIL clean: the breakdown stopped on the unchanged inputs (see $out/clean.log)"
  status=1
fi

expect missing_power "FAIL missing power table $out/none.tsv" "$out/none.tsv" "$activity" "$table"

# the leakage column left out
cut -f 1-4,6 "$power" > "$out/no_leakage.tsv"
expect no_leakage "has columns" "$out/no_leakage.tsv" "$activity" "$table"

# a power that is not a number
awk -F '\t' -v OFS='\t' 'NR == 100 { $6 = "n/a" } { print }' "$power" > "$out/not_number.tsv"
expect not_number "unparsed line 100 of" "$out/not_number.tsv" "$activity" "$table"

# an activity line cut short
awk 'done || !/^set "::so::activity\(/ { print; next } { sub(/ \{.*$/, " {2.7e+08"); print; done = 1 }' \
  "$activity" > "$out/cut_activity.tcl"
expect cut_activity "unparsed line .* of $out/cut_activity.tcl" "$power" "$out/cut_activity.tcl" "$table"

# the last tenth of the power table cut off
head -n $(( $(wc -l < "$power") * 9 / 10 )) "$power" > "$out/short.tsv"
expect short "and the layout differ" "$out/short.tsv" "$activity" "$table"

# no flop: every scan flop of the layout listed as a buffer
sed 's/\tsg13g2_sdfrbpq_\([12]\)\t/\tsg13g2_buf_\1\t/' "$table" > "$out/no_flop.tsv"
if cmp -s "$table" "$out/no_flop.tsv"; then
  echo "FAIL no_flop: no flop was renamed"
  status=1
fi
expect no_flop "no flop found in pbuf_slice" "$power" "$activity" "$out/no_flop.tsv"
exit $status
