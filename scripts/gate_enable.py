#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Design, parse_verilog, read_liberty  # noqa: E402


def fail(text):
    sys.exit(f"gate_enable: FAIL {text}")


def gate_cells(paths):
    """Clock-gate cells of the Liberty files, each with its test pin or None."""
    gates = {}
    for path in paths:
        cell = pin = None
        for line in open(path).read().splitlines():
            if match := re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
                cell, pin = match[1], None
            elif cell is None:
                continue
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                gates.setdefault(cell, None)
            elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
                pin = match[1]
            elif re.match(r'\s*clock_gate_test_pin\s*:\s*"?true', line):
                gates[cell] = pin
    return gates


def enable_source(design, net):
    """The port behind a test enable through buffers and inverters, as
    (port, inversions, stages), or a text that names what drives it."""
    inverted, stages, seen = False, 0, set()
    while True:
        if net is None:
            return "an open input"
        if net in seen:
            return f"a loop of buffers at {net}"
        seen.add(net)
        if net.startswith("1'b"):
            return f"the constant {net}"
        driver = design.driver.get(net)
        if driver is None:
            return f"the undriven net {net}"
        where, pin = driver
        if where == "port":
            return pin, inverted, stages
        cell, name, _ = design.leaves[where]
        follower = design.cells[cell].follower()
        if not follower or pin != follower[1]:
            return f"{cell} {name}/{pin}"
        net = design.net_of(where, follower[0])
        inverted ^= follower[2]
        stages += 1


def main():
    parser = argparse.ArgumentParser(prog="gate_enable.py")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--port", default="scan_en", help="the one input allowed on a gate's test enable")
    parser.add_argument("--own", action="store_true", help="the level must hold gates outside its hardened blocks")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its hardened blocks")
    options = parser.parse_args()

    for path in options.lib + options.netlists:
        if not Path(path).is_file():
            fail(f"no file {path}")
    cells = read_liberty(options.lib)
    gates = gate_cells(options.lib)
    if not gates:
        fail("no clock-gate cell in the Liberty files")
    modules = {}
    for netlist in options.netlists:
        parse_verilog(netlist, modules)
    if options.top not in modules:
        fail(f"no module {options.top} in {' '.join(options.netlists)}")
    for module in modules.values():
        for cell, name, _ in module.instances:
            if cell not in cells and cell not in modules:
                fail(f"{module.name}/{name} is a {cell}, which has no Liberty cell and no netlist given")
    design = Design(modules, options.top, cells)
    if design.top.direction.get(options.port) != "input":
        fail(f"{options.top} has no input {options.port}")

    # each gate's test enable, back through buffers and inverters
    faults = []
    found = {}
    depth = 0
    for index, (cell, name, pins) in enumerate(design.leaves):
        if cell not in gates:
            continue
        found[cell] = found.get(cell, 0) + 1
        test_pin = gates[cell]
        if test_pin is None:
            faults.append(f"{name} ({cell}) has no test enable")
            continue
        source = enable_source(design, design.net_of(index, test_pin))
        if isinstance(source, str):
            faults.append(f"{name}/{test_pin} is driven from {source}")
        elif source[0] != options.port:
            faults.append(f"{name}/{test_pin} comes from the port {source[0]}, not {options.port}")
        elif source[1]:
            faults.append(f"{name}/{test_pin} is {options.port} inverted")
        else:
            depth = max(depth, source[2])

    for text in faults[:20]:
        print(f"gate_enable: FAIL {text}")
    if len(faults) > 20:
        print(f"gate_enable: FAIL {len(faults) - 20} more gates as above")
    if not found:
        fail(f"{options.top} holds no clock gate ({', '.join(sorted(gates))})")
    kinds = ", ".join(f"{count} {cell}" for cell, count in sorted(found.items()))
    blocks = [f"{name}/" for cell, name, _ in design.top.instances if cell in modules]
    inside = sum(1 for cell, name, _ in design.leaves if cell in gates and name.startswith(tuple(blocks)))
    if blocks:
        kinds += f", {inside} of them inside {len(blocks)} hardened blocks"
    if options.own and inside == sum(found.values()):
        fail(f"{options.top} holds no clock gate of its own, only the {inside} inside its hardened blocks")
    if faults:
        fail(f"{len(faults)} of {sum(found.values())} clock gates of {options.top} ({kinds}) "
             f"take their test enable from elsewhere than {options.port}")
    way = f"through at most {depth} buffers or inverters" if depth else "directly"
    print(f"gate_enable: {options.top}: {kinds}, every test enable from {options.port} {way}")


if __name__ == "__main__":
    main()
