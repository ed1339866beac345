#!/usr/bin/env bash
set -u
# --taps: the level is fed at stubs from the die edge, with bridges
taps=()
if [ "${1:-}" = --taps ]; then
  taps=(--taps)
  shift
fi
if [ $# -lt 4 ]; then
  echo "usage: ir_em.sh [--taps] IR_DIR LAYOUT LIMITS_TOML OUT_DIR [LEF...]" >&2
  exit 2
fi
ir=$1 layout=$2 limits=$3 out=$4
shift 4
limit=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' "$limits") ||
  { echo "ir_em: FAIL no [limits] ir_drop_pct in $limits" >&2; exit 1; }
: "${FLOW_HOME:?FLOW_HOME is not set}"
openroad=${OPEN_EXE:-openroad}
command -v "$openroad" > /dev/null || { echo "ir_em: FAIL $openroad is not on PATH" >&2; exit 1; }

# An odb needs only the technology LEF, for its ratings. A DEF needs every LEF.
lefs=(--lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
for lef in "$@"; do lefs+=(--lef "$lef"); done
log=$(mktemp)
timeout 900 "$openroad" -python -exit "$(dirname "$0")/ir_em.py" --layout "$layout" "${lefs[@]}" \
  --ir "$ir" --drop-limit "$limit" --out "$out" --net VDD --net VSS "${taps[@]}" > "$log" 2>&1
status=$?
grep -v -e '^\[INFO' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' -e 'ORD-0039' "$log"
rm -f "$log"
if [ $status -ne 0 ]; then
  echo "ir_em: FAIL $ir stopped with exit $status" >&2
fi
exit $status
