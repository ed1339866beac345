# Runs in OpenROAD's Python (openroad -python -exit cell_kinds.py ...), which
# brings odb for reading DEF files and the Verilog reader for the netlist.
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

MACROS = "macros and blocks"
FILL = "fill"
DECAP = "decap"
TAPS = "tap and well cells"
SYNTH_LOGIC = "synthesis, logic and registers"
SYNTH_BUFFERS = "synthesis, buffers and inverters"
TIES = "tie cells"
OTHER = "other"

# Cells that the flow's steps add, by the names that each step gives them.
# Global placement in timing-driven mode names its buffers as timing repair
# does, so the stage table tells the two apart.
NAMED = [
    ("port buffers", r"(input|output)\d+"),
    ("design repair", r"(fanout|load_slew|max_cap|wire)\d+"),
    ("timing repair, buffers", r"rebuffer\d+"),
    ("timing repair, rebuilt logic", r"remap\d+"),
    ("hold repair", r"hold\d+"),
    ("clock tree", r"clkbuf_.+"),
    ("reset and scan enable trees", r"tree_.+"),
    ("scan chain ends", r"scan_out_buffer_\d+"),
]
SLICE_DIODES = "slice pin diodes"
ANTENNA = "antenna repair diodes"

ORDER = [SYNTH_LOGIC, SYNTH_BUFFERS, TIES] + [kind for kind, _ in NAMED] + \
    [SLICE_DIODES, ANTENNA, TAPS, OTHER, MACROS, FILL, DECAP]
UNCOUNTED = {MACROS, FILL, DECAP, TAPS}


def stop(text):
    sys.exit(f"cell_kinds: FAIL {text}")


def say(text=""):
    print(f"cell_kinds: {text}".rstrip())


def readable(path):
    file = Path(path)
    if not file.is_file():
        stop(f"missing {path}")
    if file.stat().st_size == 0:
        stop(f"{path} is empty")
    return file


def signal_pins(master):
    inputs = outputs = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "INPUT":
            inputs += 1
        elif mterm.getIoType() == "OUTPUT":
            outputs += 1
    return inputs, outputs


def is_buffer(master):
    return signal_pins(master) == (1, 1)


class Classifier:
    def __init__(self, synthesized):
        self.synthesized = synthesized
        self.named = [(kind, re.compile(pattern)) for kind, pattern in NAMED]

    def kind(self, inst):
        master = inst.getMaster()
        name = inst.getName()
        master_name = master.getName()
        if master.isBlock():
            return MACROS
        master_type = master.getType()
        if master_type == "CORE_SPACER":
            return DECAP if "decap" in master_name else FILL
        if master_type in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            return TAPS
        if master_type == "CORE_ANTENNACELL":
            return SLICE_DIODES if re.fullmatch(r"slice_diode_\d+", name) else ANTENNA
        if master_type in ("CORE_TIEHIGH", "CORE_TIELOW") or re.search(r"_tie(hi|lo)$", master_name):
            return TIES
        for kind, pattern in self.named:
            if pattern.fullmatch(name):
                return kind
        if name in self.synthesized:
            return SYNTH_BUFFERS if is_buffer(master) else SYNTH_LOGIC
        return OTHER


# inputs
def check_def(path, masters):
    text = readable(path).read_text(errors="replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if design is None:
        stop(f"{path} has no DESIGN statement")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        stop(f"{path} ends before END DESIGN")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        stop(f"{path} has no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        stop(f"{path} lists {len(entries)} components and declares {section.group(1)}")
    unknown = sorted({master for _, master in entries} - masters)
    if unknown:
        stop(f"{path} places cells that no LEF holds, such as {unknown[0]}")
    return design.group(1)


def read_def(path, lefs, masters):
    name = check_def(path, masters)
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), path)
    if chip is None or chip.getBlock() is None:
        stop(f"{path} could not be read")
    block = chip.getBlock()
    if block.getName() != name:
        stop(f"{path} holds {block.getName()}, not {name}")
    return block


def read_netlist(path, lefs, top):
    text = readable(path).read_text(errors="replace")
    if not re.search(rf"^\s*module\s+\\?{re.escape(top)}\b", text, re.M):
        stop(f"{path} has no module {top}")
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(str(path))
    design.link(top)
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        stop(f"{path} has no cells in {top}")
    return tech, design, block


def lef_masters(lefs):
    names = set()
    for lef in lefs:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", readable(lef).read_text(errors="replace"), re.M))
    return names


# counts of one stage
def area_um2(inst, units):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / units / units


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def loads(net):
    if net is None:
        return 0
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + \
        sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def census(block, classifier):
    units = block.getDbUnitsPerMicron()
    kinds = {}
    cells = Counter()
    area = defaultdict(float)
    masters = Counter()
    master_area = defaultdict(float)
    for inst in block.getInsts():
        kind = classifier.kind(inst)
        kinds[inst.getName()] = kind
        cells[kind] += 1
        area[kind] += area_um2(inst, units)
        key = (inst.getMaster().getName(), kind)
        masters[key] += 1
        master_area[key] += area_um2(inst, units)
    return {"block": block, "kinds": kinds, "cells": cells, "area": area,
            "masters": masters, "master_area": master_area}


def counted(stage):
    return sum(count for kind, count in stage["cells"].items() if kind not in UNCOUNTED)


# chains of buffers of one kind, and the loads of tie cells
def structure(stage):
    block = stage["block"]
    kinds = stage["kinds"]
    members = defaultdict(list)
    for inst in block.getInsts():
        if is_buffer(inst.getMaster()):
            members[kinds[inst.getName()]].append(inst)
    chains = {}
    for kind, insts in members.items():
        depth = {}
        for inst in insts:
            path = []
            current = inst
            while current is not None and current.getName() not in depth:
                path.append(current)
                before = driver(input_net(current))
                if before is None or kinds.get(before.getName()) != kind or not is_buffer(before.getMaster()):
                    before = None
                current = before
            start = depth[current.getName()] if current is not None else 0
            for offset, item in enumerate(reversed(path), 1):
                depth[item.getName()] = start + offset
        single = sum(1 for inst in insts if loads(output_net(inst)) == 1)
        chained = sum(1 for inst in insts if depth[inst.getName()] > 1)
        chains[kind] = (len(insts), single, chained, max(depth.values()))
    ties = [inst for inst in block.getInsts() if kinds[inst.getName()] == TIES]
    tie_loads = [loads(output_net(inst)) for inst in ties]
    return chains, (len(ties), sum(tie_loads), sum(1 for count in tie_loads if count == 1))


# report
def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        say("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                      for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description="Placed cells of one level by the step that put them in.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, help="DEF of a stage, in flow order; the last is judged")
    parser.add_argument("--out", required=True, help="folder for kinds.tsv, stages.tsv and masters.tsv")
    parser.add_argument("--other-limit", type=float, default=1.0,
                        help="most cells of no known kind, in percent of the placed cells")
    options = parser.parse_args(sys.argv[1:])

    masters = lef_masters(options.lef)
    final_path = options.stage[-1]
    top = check_def(final_path, masters)

    # the design owns the block, so it is kept for the whole run
    tech, design, synth_block = read_netlist(options.synth, options.lef, top)
    synthesized = {inst.getName() for inst in synth_block.getInsts()}
    classifier = Classifier(synthesized)
    stages = [("synthesis", census(synth_block, classifier))]
    for path in options.stage:
        stage_name = Path(path).stem
        if check_def(path, masters) != top:
            stop(f"{path} is not a stage of {top}")
        stages.append((stage_name, census(read_def(path, options.lef, masters), classifier)))

    final = stages[-1][1]
    placed = counted(final)
    synth_count = counted(stages[0][1])
    if placed == 0:
        stop(f"{final_path} has no placed cells")
    total_area = sum(area for kind, area in final["area"].items() if kind not in UNCOUNTED)

    say(f"{top}: {synth_count} cells from synthesis, {placed} placed in {Path(final_path).stem} "
        f"({100.0 * (placed - synth_count) / synth_count:+.1f}%), {total_area:.0f} um2; "
        "no macros, fill, decap or taps")
    chains, (tie_count, tie_loads, tie_alone) = structure(final)

    # kinds in the judged stage
    rows = []
    for kind in ORDER:
        count = final["cells"].get(kind, 0)
        share = "" if kind in UNCOUNTED else f"{100.0 * count / placed:.1f}"
        first = next((name for name, stage in stages if stage["cells"].get(kind, 0)), "-")
        rows.append([kind, count, f"{final['area'].get(kind, 0.0):.0f}", share, first])
    say()
    table(rows, ["kind", "cells", "um2", "% placed", "first seen"])

    # every stage
    say()
    names = [name for name, _ in stages]
    stage_rows = [[kind] + [stage["cells"].get(kind, 0) for _, stage in stages]
                  for kind in ORDER if any(stage["cells"].get(kind, 0) for _, stage in stages)]
    stage_rows.append(["placed cells"] + [counted(stage) for _, stage in stages])
    table(stage_rows, ["kind"] + names)

    # buffers and ties
    say()
    chain_rows = [[kind, *chains[kind]] for kind in ORDER if kind in chains]
    table(chain_rows, ["buffer kind", "cells", "one load", "driven by its kind", "longest run"])
    say()
    say(f"tie cells: {tie_count} serve {tie_loads} constant pins, {tie_alone} of them serve one pin")

    # files
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "kinds.tsv", "w") as file:
        file.write("kind\tcells\tum2\tpercent_placed\tfirst_seen\n")
        for row in rows:
            file.write("\t".join(str(cell) for cell in row) + "\n")
    with open(out / "stages.tsv", "w") as file:
        file.write("kind\t" + "\t".join(names) + "\n")
        for row in stage_rows:
            file.write("\t".join(str(cell) for cell in row) + "\n")
    with open(out / "masters.tsv", "w") as file:
        file.write("master\tkind\tcells\tum2\n")
        for (master, kind), count in sorted(final["masters"].items(), key=lambda item: (-item[1], item[0])):
            file.write(f"{master}\t{kind}\t{count}\t{final['master_area'][(master, kind)]:.1f}\n")
    say(f"tables in {out}")

    # cells of no known kind
    others = sorted(name for name, kind in final["kinds"].items() if kind == OTHER)
    limit = options.other_limit * placed / 100.0
    if len(others) > limit:
        stop(f"{len(others)} cells of no known kind in {Path(final_path).stem}, "
             f"over {options.other_limit}% of the placed cells, such as {', '.join(others[:3])}")
    say(f"{top} passes: {len(others)} cells of no known kind")


main()
