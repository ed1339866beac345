#!/usr/bin/env bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: gate_enable_faults.sh OUT SLICE_NETLIST" >&2
  exit 2
fi
out=$1 slice=$2
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
check=$(cd "$(dirname "$0")/.." && pwd)/scripts/gate_enable.py
libs=(--lib "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  --lib "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
status=0
source "$(dirname "$0")/judge.sh"
rm -rf "$out"
mkdir -p "$out"
[ -f "$slice" ] || { echo "FAIL missing $slice"; exit 1; }

run() {
  local name=$1 top=$2
  shift 2
  python3 "$check" --top "$top" "${libs[@]}" "$@" > "$out/$name.log" 2>&1
}

expect() {
  local name=$1 message=$2
  shift 2
  run "$name" "$@"
  judge "$name" "$message" $?
}

passes() {
  local name=$1
  shift
  if run "$name" "$@"; then
    echo "pass $name: $(grep -m 1 '^gate_enable:' "$out/$name.log")"
  else
    echo "FAIL $name: the check fails on a good netlist (see $out/$name.log)"
    status=1
  fi
}

passes good pbuf_slice "$slice"

# copies of the slice with one fault each, most on the first gate's test
# enable
plant() {
  python3 - "$slice" "$out/$1.v" "$1" <<'EOF'
import re
import sys

source, target, fault = sys.argv[1:]
text = open(source).read()
gate = re.compile(r"sg13g2_slgcp_1\s+\S+\s*\([^;]*?\.SCE\(\s*([^)\s]*)\s*\)[^;]*;", re.S)
first = gate.search(text)
if first is None:
    sys.exit(f"gate_enable_faults: no clock gate in {source}")
scan = first[1]


def rewire(net):
    return text[:first.start(1)] + net + text[first.end(1):]


def add_port(text, name):
    text = re.sub(r"^(module pbuf_slice\s*\()", rf"\1{name}, ", text, count=1, flags=re.M)
    return re.sub(r"^(\s*input scan_en;)", rf"\1\n input {name};", text, count=1, flags=re.M)


def add_cells(text, cells):
    end = text.rindex("endmodule")
    return text[:end] + "".join(f" {cell}\n" for cell in cells) + text[end:]


if fault == "test_mode":
    text = add_port(rewire("test_mode"), "test_mode")
elif fault == "constant":
    text = rewire("1'b1")
elif fault == "tie":
    text = add_cells(rewire("fault_high"), ["wire fault_high;",
                                            "sg13g2_tiehi fault_tie (.L_HI(fault_high));"])
elif fault == "or":
    text = add_port(add_cells(rewire("fault_or"), [
        "wire fault_or;",
        f"sg13g2_or2_1 fault_or_gate (.A({scan}), .B(test_mode), .X(fault_or));"]), "test_mode")
elif fault == "inverter":
    text = add_cells(rewire("fault_inverted"), [
        "wire fault_inverted;",
        f"sg13g2_inv_1 fault_inverter (.A({scan}), .Y(fault_inverted));"])
elif fault == "inverter_pair":
    text = add_cells(rewire("fault_pair_out"), [
        "wire fault_pair_mid;", "wire fault_pair_out;",
        f"sg13g2_inv_1 fault_first (.A({scan}), .Y(fault_pair_mid));",
        "sg13g2_inv_2 fault_second (.A(fault_pair_mid), .Y(fault_pair_out));"])
elif fault == "latch":
    cell = text[first.start():first.end()]
    cell = cell.replace("sg13g2_slgcp_1", "sg13g2_lgcp_1", 1)
    cell = re.sub(r",?\s*\.SCE\(\s*" + re.escape(scan) + r"\s*\)", "", cell)
    text = text[:first.start()] + cell + text[first.end():]
elif fault == "no_gate":
    text, count = re.subn(r"^\s*sg13g2_slgcp_1\s[^;]*;\n", "", text, flags=re.M)
    if count == 0:
        sys.exit("gate_enable_faults: no gate removed")
open(target, "w").write(text)
EOF
  if cmp -s "$slice" "$out/$1.v"; then
    echo "FAIL $1: the fault was not planted"
    status=1
  fi
}

for fault in test_mode constant tie or inverter inverter_pair latch no_gate; do
  plant $fault
done
expect test_mode "comes from the port test_mode, not scan_en" pbuf_slice "$out/test_mode.v"
expect constant "driven from the constant 1'b1" pbuf_slice "$out/constant.v"
expect tie "driven from sg13g2_tiehi fault_tie/L_HI" pbuf_slice "$out/tie.v"
expect or "driven from sg13g2_or2_1 fault_or_gate/X" pbuf_slice "$out/or.v"
expect inverter "is scan_en inverted" pbuf_slice "$out/inverter.v"
passes inverter_pair pbuf_slice "$out/inverter_pair.v"
expect latch "(sg13g2_lgcp_1) has no test enable" pbuf_slice "$out/latch.v"
expect no_gate "pbuf_slice holds no clock gate" pbuf_slice "$out/no_gate.v"
expect missing "no file $out/missing.v" pbuf_slice "$out/missing.v"

# a parent that feeds the block's scan_en from test_mode, and one that
# feeds it from scan_en
for port in scan_en test_mode; do
  cat > "$out/parent_$port.v" <<EOF
module parent (scan_en, test_mode);
 input scan_en;
 input test_mode;
 pbuf_slice u_block (.scan_en($port));
endmodule
EOF
done
passes parent_good parent "$out/parent_scan_en.v" "$slice"
expect parent_test_mode "u_block/.* comes from the port test_mode" parent "$out/parent_test_mode.v" "$slice"
expect parent_own "parent holds no clock gate of its own" parent --own "$out/parent_scan_en.v" "$slice"
expect parent_alone "u_block is a pbuf_slice, which has no Liberty cell and no netlist" parent "$out/parent_scan_en.v"
exit $status
