#!/usr/bin/env bash
# synthesis of one level: settings in SYNTH_* (tools/synth.tcl), log in $1
set -u
log=$1
if ! gatesyn "$(dirname "$0")/synth.tcl" > "$log" 2>&1; then
  tail -20 "$log"
  exit 1
fi
grep -h "FLOW-040" "$log"
