#!/usr/bin/env bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: known_fault.sh OUT RTL_DIR" >&2
  exit 2
fi
out=$1 rtl=$2
: "${SIMULATE:?SIMULATE must name the simulation script}"
here=$(dirname "$0")
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$rtl"/*.sv "$out/rtl/"
# CTRL.enable without its reset value, which leaves in_ready unknown
sed -i '/^\s*cfg_enable\s*<= 1'"'"'b1;/d' "$out/rtl/pbuf_regfile.sv"
if cmp -s "$rtl/pbuf_regfile.sv" "$out/rtl/pbuf_regfile.sv"; then
  echo "FAIL no_reset: the fault was not planted"
  exit 1
fi
if "$SIMULATE" "$out/known.log" pbuf_known_tb 600 "$out"/rtl/*.sv "$here/pbuf_known_tb.sv" > "$out/result.log" 2>&1; then
  echo "FAIL no_reset: the check passed"
  exit 1
fi
if ! grep -q "KNOWN FAIL in_ready" "$out/known.log"; then
  echo "FAIL no_reset: stopped without naming in_ready (see $out/known.log)"
  exit 1
fi
echo "pass no_reset: $(grep -m 1 'KNOWN FAIL' "$out/known.log")"
