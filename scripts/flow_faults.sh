#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/flow/faults}
rm -rf "$build"
mkdir -p "$build"
make_flow=(make --no-print-directory -C "$root" -f "$root/flow/flow.mk")

passed=0
failed=0

# run NAME EXPECTED [make variables]: the run must fail and its log must
# hold EXPECTED
run() {
  local name=$1 expected=$2
  shift 2
  local log=$build/$name.log
  if "${make_flow[@]}" PBUF_BUILD="$build/$name" PLACE_STAGE=3_3_place_gp \
      synth-slice place-slice "$@" > "$log" 2>&1; then
    echo "fault $name: FAIL, the flow passed"
    failed=$((failed + 1))
  elif grep -q -E "$expected" "$log"; then
    echo "fault $name: caught ($(grep -m1 -o -E "$expected" "$log"))"
    passed=$((passed + 1))
  else
    echo "fault $name: FAIL, the flow stopped for another reason:"
    grep -E "ERROR|Error|FAIL" "$log" | head -5
    failed=$((failed + 1))
  fi
}

sdc=$root/constraints/pbuf_slice.sdc

# an output without a delay
grep -v -E "get_ports \{credit_\* stat_\*\}" "$sdc" > "$build/unconstrained.sdc"
run unconstrained "FLW-0954" SDC_pbuf_slice="$build/unconstrained.sdc"

# an exception that names no object of the design
cp "$sdc" "$build/unmatched.sdc"
printf '%s\n' '# no such port' 'set_false_path -to [get_ports credit_lost]' >> "$build/unmatched.sdc"
run unmatched "check_flow_logs: FAIL .*STA-0366" SDC_pbuf_slice="$build/unmatched.sdc"

# a macro turned by 90 degrees
cat > "$build/rotated.tcl" <<'TCL'
source $::env(PBUF_ROOT)/flow/tcl/slice_macros.tcl
set ram [[ord::get_db_block] findInst u_cell_ram0.u_macro]
$ram setPlacementStatus PLACED
$ram setOrient R90
$ram setPlacementStatus FIRM
TCL
run rotated "check_floorplan: FAIL macro u_cell_ram0.u_macro is R90" MACRO_PLACEMENT_TCL="$build/rotated.tcl"

# SRAMs left off the grid
sed -e '/^# SRAMs/,$d' "$root/flow/tcl/slice_pdn.tcl" > "$build/no_sram_grid.tcl"
run unconnected_supply "PSM-0069" PDN_TCL="$build/no_sram_grid.tcl"

# the floorplan check with no design to read
lefs="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
if env CHECK_DESIGN="$build/missing.def" CHECK_LEFS="$lefs" \
    "${OPEN_EXE:-openroad}" -exit "$root/scripts/check_floorplan.tcl" > "$build/missing.log" 2>&1; then
  echo "fault missing_design: FAIL, the check passed"
  failed=$((failed + 1))
else
  echo "fault missing_design: caught ($(grep -m1 -o 'ERROR.*' "$build/missing.log"))"
  passed=$((passed + 1))
fi

# the top at the outline of the earlier specification, 3,600 x 2,270.3 um,
# 1.59 times as wide as high
if [ -z "${OUTLINE_DEF:-}" ] || [ ! -f "$OUTLINE_DEF" ]; then
  echo "fault old_outline: FAIL, no placed top (OUTLINE_DEF=${OUTLINE_DEF:-})"
  failed=$((failed + 1))
else
  awk '$1 == "DIEAREA" { $0 = "DIEAREA ( 0 0 ) ( 3600000 2270300 ) ;" } { print }' \
    "$OUTLINE_DEF" > "$build/old_outline.def"
  if env CHECK_DESIGN="$build/old_outline.def" CHECK_LEFS="$OUTLINE_LEFS" CHECK_LEGAL=0 \
      "${OPEN_EXE:-openroad}" -exit "$root/scripts/check_floorplan.tcl" > "$build/old_outline.log" 2>&1; then
    echo "fault old_outline: FAIL, the check passed"
    failed=$((failed + 1))
  elif grep -q "check_floorplan: FAIL width / height 1.586 outside 1.90 to 2.10" "$build/old_outline.log"; then
    echo "fault old_outline: caught ($(grep -m1 -o 'FAIL width / height.*' "$build/old_outline.log"))"
    passed=$((passed + 1))
  else
    echo "fault old_outline: FAIL, the check stopped for another reason:"
    grep -E "ERROR|FAIL" "$build/old_outline.log" | head -5
    failed=$((failed + 1))
  fi
fi

echo "flow faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
