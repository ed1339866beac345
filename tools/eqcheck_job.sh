#!/usr/bin/env bash
set -eu
if [ $# -ne 8 ]; then
  echo "usage: eqcheck_job.sh JOB_DIR TOP NETLIST STAGES LIBS SOURCES CLOCKS REMOVED" >&2
  exit 2
fi
job=$1 top=$2 netlist=$3 stages=$4 libs=$5 sources=$6 clocks=$7 removed=$8

# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs under its real path with the inputs one folder below
mkdir -p "$job"
job=$(realpath "$job")
rm -rf "$job/in" "$job/job.yaml" "$job/report.json" "$job/eqcheck.log"
mkdir -p "$job/in"

# reference from the RTL, without the ports that the layout rewired
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
port_args=()
for port in $removed; do port_args+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${port_args[@]}" \
  -o "$job/in/ref.v" $sources > "$job/ref.log" 2>&1 || { tail -20 "$job/ref.log"; exit 1; }

# the netlist with those ports turned into wires
python3 - "$netlist" "$job/in/net.v" $removed <<'PY'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                          lambda m: "wire" + (m.group(1) or "") + " " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"eqcheck_job.sh: no output {port} in {source}")
open(target, "w").write(text)
PY
cp -r "$stages" "$job/in/stages"

# The kit has no plain flop with a set, so a register that resets to 1 is
# stored inverted behind a clear (polarity: either). The guard against
# pulses is off, since the scan chains give every flop a reader that the
# RTL lacks, and with several clocks it can't judge the crossings, which
# sign-off checks instead.
quote() { local list="" item; for item in $1; do list="$list${list:+, }'$item'"; done; echo "[$list]"; }
cat > "$job/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote "$libs")
golden_x: free
registers: paired
polarity: either
controls: plain
coarse_cells: true
clock: $(quote "$clocks")
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 900
threads: ${NUM_CORES:-8}
YAML

cd "$job"
eqcheck --config job.yaml
