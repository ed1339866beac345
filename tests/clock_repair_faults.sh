#!/usr/bin/env bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: clock_repair_faults.sh OUT SLICE_RESULTS" >&2
  exit 2
fi
out=$1 results=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$here/..
: "${FLOW_HOME:?FLOW_HOME is not set}"
status=0
source "$here/judge.sh"
for file in "$results/5_route.odb" "$results/5_route.sdc"; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done
grep -q "^set_max_transition -clock_path 0.2000 \[get_clocks {clk}\]$" "$results/5_route.sdc" ||
  { echo "FAIL $results/5_route.sdc sets no limit of 0.2 ns on clk's clock paths"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# eco NAME MESSAGE SDC [make variables]: the repair on a copy of the routed
# slice with the SDC given
eco() {
  local name=$1 message=$2 sdc=$3
  shift 3
  local copy=$out/$name/pbuf_slice/results/ihp-sg13g2/pbuf_slice/base
  mkdir -p "$copy"
  cp "$results/5_route.odb" "$copy/"
  cp "$sdc" "$copy/5_route.sdc"
  make --no-print-directory -C "$root" -f "$root/flow/flow.mk" PBUF_BUILD="$out/$name" \
    ECO_LEVEL=pbuf_slice "$@" eco-only > "$out/$name.log" 2>&1
  judge "$name" "$message" $?
}

sed '/^set_max_transition -clock_path /d' "$results/5_route.sdc" > "$out/no_limit.sdc"
eco no_limit "FLW-0994.*clock clk has no limit on its clock paths" "$out/no_limit.sdc"

sed 's/^set_max_transition -clock_path /set_max_transition -rise -clock_path /' "$results/5_route.sdc" > "$out/rise.sdc"
eco unparsed_limit "FLW-0993.*unparsed limit" "$out/rise.sdc"

sed '/^\s*RESISTANCE /d' "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" > "$out/no_cuts.lef"
eco no_cut_resistance "FLW-0997.*gives no cut resistance" "$results/5_route.sdc" TECH_LEF="$out/no_cuts.lef"

sed 's/^set_max_transition -clock_path 0.2000 /set_max_transition -clock_path 0.0500 /' "$results/5_route.sdc" > "$out/tight.sdc"
eco unmet_limit "FLW-0998.*clock pins are over the limit of 0.0500 ns after 1 rounds" "$out/tight.sdc" ECO_ROUNDS=1
exit $status
