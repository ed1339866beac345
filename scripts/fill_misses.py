#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="misses against the repair margins in a table of timing with fill")
parser.add_argument("table")
parser.add_argument("setup_margin", type=float)
parser.add_argument("hold_margin", type=float)
parser.add_argument("out")
args = parser.parse_args()


def fail(message):
    print(f"fill_misses: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# every case that fill_timing.sh times, by mode and check
expected = {(mode, check, case)
            for mode in ("func", "shift")
            for check, cases in (("setup", ("plain", "grounded")), ("hold", ("plain", "grounded", "floating")))
            for case in cases}

try:
    with open(args.table) as file:
        lines = file.read().splitlines()
except OSError as error:
    fail(f"cannot read {args.table}: {error.strerror}")
if not lines or lines[0].split()[:5] != ["mode", "corner", "check", "case", "WNS"]:
    fail(f"{args.table} does not begin with the table's heading")

worst = {"setup": None, "hold": None}
seen = set()
for number, line in enumerate(lines[1:], start=2):
    fields = line.split()
    if len(fields) != 7:
        fail(f"{args.table} line {number} is not a row of the table: {line!r}")
    mode, corner, check, case, wns = fields[:5]
    key = (mode, check, case)
    if key not in expected:
        fail(f"{args.table} line {number} names an unknown case: {line!r}")
    if key in seen:
        fail(f"{args.table} line {number} repeats {mode} {check} {case}")
    try:
        slack = float(wns)
    except ValueError:
        fail(f"{args.table} line {number} has no slack: {line!r}")
    seen.add(key)
    if worst[check] is None or slack < worst[check]:
        worst[check] = slack
missing = sorted(expected - seen)
if missing:
    fail(f"{args.table} has no row for " + ", ".join(" ".join(key) for key in missing))

setup = int(worst["setup"] < args.setup_margin)
hold = int(worst["hold"] < args.hold_margin)
with open(args.out, "w") as file:
    file.write(f"setup {setup} hold {hold}\n")
print(f"fill_misses: worst setup {worst['setup']:.3f} ns against {args.setup_margin:.3f}, "
      f"worst hold {worst['hold']:.3f} ns against {args.hold_margin:.3f}: setup {setup} hold {hold}")
