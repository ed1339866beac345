#!/usr/bin/env bash
set -u
if [ $# -lt 1 ]; then
  echo "usage: sched_faults.sh OUT [CASE...]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
shift
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(good youngest stale_age busy_bank late_timer)

for tool in verilator patch timeout; do
  command -v "$tool" > /dev/null || { echo "sched_faults.sh: $tool is not on PATH" >&2; exit 1; }
done
cd "$root" || exit 1
for file in tb/pbuf_tb.f tb/pbuf_tb.runs tb/pbuf_scheduler_check.sv; do
  [ -f "$file" ] || { echo "sched_faults.sh: missing $file" >&2; exit 1; }
done
if ! grep -qx 'tb/pbuf_scheduler_check.sv' tb/pbuf_tb.f; then
  echo "sched_faults.sh: tb/pbuf_tb.f does not list the scheduler check" >&2
  exit 1
fi

# the first failure that each planted fault must give
declare -A expected=(
  [youngest]="is older and its bank"
  [stale_age]="but the age matrix has it younger"
  [busy_bank]="busy at the read slot"
  [late_timer]="bank timers: bank"
)

status=0
for name in "${cases[@]}"; do
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"

  if [ "$name" != good ]; then
    fault=tests/cases/sched_$name.patch
    if [ ! -f "$fault" ] || [ -z "${expected[$name]:-}" ]; then
      echo "FAIL $name: no such case"
      status=1
      continue
    fi
    if ! patch -p1 -d "$dir" < "$fault" > "$dir/patch.log" 2>&1; then
      echo "FAIL $name: the fault was not planted (see $dir/patch.log)"
      status=1
      continue
    fi
  fi

  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --Mdir "$dir/obj" -o pbuf_tb \
      "$dir"/rtl/*.sv tb/models/*.sv -f tb/pbuf_tb.f --top-module pbuf_tb > "$dir/build.log" 2>&1; then
    echo "FAIL $name: the bench did not build (see $dir/build.log)"
    status=1
    continue
  fi

  # the runs in their usual order, up to the first that fails
  failed=""
  while IFS= read -r plusargs; do
    [ -n "$plusargs" ] || continue
    run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$dir/$run.log
    # shellcheck disable=SC2086
    timeout 120 "$dir/obj/pbuf_tb" $plusargs +period_ns=7.407 > "$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
      failed=$log
      break
    fi
  done < tb/pbuf_tb.runs

  if [ "$name" = good ]; then
    if [ -n "$failed" ]; then
      echo "FAIL good: the bench fails with no fault planted (see $failed)"
      status=1
    else
      echo "pass good: every run passes with the check bound"
    fi
    continue
  fi
  if [ -z "$failed" ]; then
    echo "FAIL $name: every run passed"
    status=1
    continue
  fi
  first=$(grep -m 1 'BENCH FAIL at' "$failed")
  if [[ "$first" != *"${expected[$name]}"* ]]; then
    echo "FAIL $name: the first failure is not the check's: ${first:-none} (see $failed)"
    status=1
  else
    echo "pass $name: $(basename "$failed" .log): $first"
  fi
done
exit $status
