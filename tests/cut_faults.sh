#!/usr/bin/env bash
# scripts/cut_demand.py on a small guide file that it must count right, and
# on broken ones that it must refuse
set -u
if [ $# -ne 1 ]; then
  echo "usage: cut_faults.sh OUT" >&2
  exit 2
fi
out=$1
script=$(dirname "$0")/../scripts/cut_demand.py
status=0
source "$(dirname "$0")/judge.sh"
rm -rf "$out"
mkdir -p "$out"

# two nets: a crosses x = 14.4 on Metal3 at y 3.6 and on Metal5 at y 10.8,
# b ends at x = 14.4 and does not cross it
cat > "$out/good.guide" <<'GUIDE'
a
(
0 0 7200 7200 Metal1
0 0 21600 7200 Metal3
14400 7200 21600 14400 Metal4
7200 7200 21600 14400 Metal5
)
b
(
0 0 14400 7200 Metal3
)
GUIDE
run() {
  timeout 60 python3 "$script" "$1" --gcell 7.2 --cuts 14.4 --bands low:0:7.2,high:7.2:14.4 \
    --nets "14.4:low:$out/nets.txt" > "$out/$2.log" 2>&1
}
if ! run "$out/good.guide" good; then
  echo "FAIL good: stopped on a good guide (see $out/good.log)"
  status=1
elif ! grep -q "^14.4	1	0	0	1$" "$out/good.log" || [ "$(cat "$out/nets.txt")" != "a" ]; then
  echo "FAIL good: wrong counts (see $out/good.log)"
  status=1
else
  echo "pass good: $(grep '^14.4' "$out/good.log")"
fi

expect() {
  local name=$1 message=$2
  run "$out/$name.guide" "$name"
  judge "$name" "$message" $?
}
sed 's/^7200 7200 21600 14400 Metal5$/7200 7200 21600 Metal5/' "$out/good.guide" > "$out/short_line.guide"
expect short_line "unparsed line"
grep -v '^)$' "$out/good.guide" > "$out/unbalanced.guide"
expect unbalanced "unparsed line\|unbalanced"
sed '/Metal5/d' "$out/good.guide" > "$out/no_metal5.guide"
expect no_metal5 "no segment on Metal5"
: > "$out/empty.guide"
expect empty "is empty"
expect missing "cannot read"
exit $status
