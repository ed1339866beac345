import argparse
import ast
import json
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

import power_density as density

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
LATCH = re.compile(r"^sg13g2_dl[hl]r?q?_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"

FLOPS = "flops"
CLOCK = "clock tree and gates"
LOGIC = "logic"
SRAMS = "SRAMs"
PASSIVE = "fill and diodes"
KINDS = [FLOPS, CLOCK, LOGIC, SRAMS, PASSIVE]
LAYOUT_BUFFERS = "layout buffers"

# flops by output toggles per cycle
TOGGLE_BINS = [(0.0, "none"), (0.01, "up to 0.01"), (0.05, "0.01 to 0.05"), (0.1, "0.05 to 0.1"),
               (0.25, "0.1 to 0.25"), (0.5, "0.25 to 0.5"), (math.inf, "over 0.5")]

# candidate register groups for clock gates, by flop instance name
GROUPS = [
    ("ingress_entries", "pbuf", "ingress buffer entries", r"u_ingress\.entry_(beat0|beat1|cell)"),
    ("scheduler_contexts", "pbuf", "scheduler contexts",
     r"u_scheduler\.(ctx_(port|queue|last|last_bytes|index|word|word_index|slot|banks)|req_bank|"
     r"next_(word|banks|link)|older)"),
    ("wheel_collection", "pbuf", "write wheel map collection",
     r"u_write_wheel\.(cell_(word|slot|index|last|bytes|tag|bank)|last_bank|head_addr|tag|head_banks|"
     r"head_next|cont_addr|cont_banks|header_word|queue|release_fifo)"),
    ("order_entries", "pbuf", "order lists entries", r"u_order_lists\.(entry0|entry1|tail)"),
    ("register_file", "pbuf", "register file registers",
     r"u_regfile\.(cfg_(enable|eg_enable|row_cycle|refresh_interval|port_limit)|cells_in|cells_out|"
     r"drop_\w+|forced_refresh)|u_reg_port\.read_data"),
    ("map_store", "pbuf", "map store registers",
     r"u_map_store\.(wr_(data|mask|addr|port|header)|land_(data|tag|word)|sampled_(tag|word))"),
    ("repeaters", "pbuf", "read-return repeaters' beat registers",
     r"u_repeat\d\.cell_(data|first|queue|end|bytes)"),
    ("rld_pipe", "pbuf", "RLDRAM pipe registers", r"u_rld_pipe\.(rld_wdata|tag_fifo|north_data)"),
    ("cell_in_beat", "pbuf_slice", "input beat registers (cell_in)",
     r"u_cell_in\.beat_(data|first|queue|end|bytes)"),
    ("egress_registers", "pbuf_slice", "egress registers",
     r"u_egress\.(data_beat|data_info|fetch_info|eg_data|out_free|out_cell|eg_(start|end|bytes|queue)|"
     r"read_(cell|beat|start|queue)|walk_(cell|select|queue)|cell_(last|bytes|short)|freed_cell|"
     r"pending_queue|last_pick)"),
    ("lists_queues", "pbuf_slice", "lists' per-queue registers",
     r"u_lists\.(g_queue\[\d+\]\.(head_cell|tail_cell|occupied|count)|link_cell|link_valid)"),
]


def stop(text):
    sys.exit(f"power_breakdown: FAIL {text}")


def need(path, what):
    if not path or not Path(path).is_file():
        stop(f"missing {what} {path}")
    if Path(path).stat().st_size == 0:
        stop(f"{what} {path} is empty")
    return Path(path)


# The step names of the layout's cells are kept in cell_kinds.py, which runs
# in OpenROAD's Python and can't be imported here, so its table is read from
# the source.
def layout_steps():
    source = Path(__file__).with_name("cell_kinds.py")
    for node in ast.parse(source.read_text()).body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "NAMED" for target in node.targets):
            return [(kind, re.compile(pattern)) for kind, pattern in ast.literal_eval(node.value)]
    stop(f"no NAMED table in {source}")


# inputs
def read_power(path):
    table = {}
    with open(need(path, "power table")) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != density.POWER_COLUMNS:
            stop(f"{path} has columns {header}, not {density.POWER_COLUMNS}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(density.POWER_COLUMNS):
                stop(f"unparsed line {number} of {path}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                stop(f"unparsed line {number} of {path}")
            if not all(math.isfinite(value) for value in values):
                stop(f"unparsed line {number} of {path}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                stop(f"line {number} of {path}: the parts do not add up to the total")
            if fields[0] in table:
                stop(f"{fields[0]} twice in {path}")
            table[fields[0]] = (fields[1], *values)
    if not table:
        stop(f"{path} lists no instance")
    return table


def read_activity(path):
    density_of = {}
    with open(need(path, "activity")) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line)
            try:
                values = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                stop(f"unparsed line {number} of {path}")
            density_of[match.group(1).replace("\\", "")] = values
    if "clk" not in density_of or density_of["clk"][0] <= 0:
        stop(f"{path} gives no activity for the clock port clk")
    return density_of


def read_layout(table, outline):
    need(table, "layout table")
    need(outline, "outline")
    try:
        return density.Layout(table, outline)
    except SystemExit as error:
        stop(f"layout of {table}: {error}")


def read_signoff(path):
    if not path:
        return None
    try:
        return float(json.loads(need(path, "sign-off report").read_text())["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError):
        stop(f"no power_mw figure in {path}")


def read_duty(path):
    loads = defaultdict(list)
    with open(need(path, "duty file")) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.startswith("DUTY "):
                continue
            fields = line.split()
            try:
                name, group = fields[1], fields[2]
                flops, cycles, high = int(fields[3]), int(fields[4]), int(fields[5])
            except (IndexError, ValueError):
                stop(f"unparsed line {number} of {path}")
            if cycles <= 0:
                stop(f"line {number} of {path} counts no cycle of the power window")
            loads[group].append((name, flops, high / cycles))
    if not loads:
        stop(f"no DUTY line in {path}")
    return loads


# one level
class Level:
    def __init__(self, name, power, activity, table, outline, steps):
        self.name = name
        self.power = read_power(power)
        self.activity = read_activity(activity)
        self.layout = read_layout(table, outline)
        self.cycle_rate = self.activity["clk"][0] / 2
        missing = [inst for inst in self.layout.names if inst not in self.power]
        extra = set(self.power) - set(self.layout.names)
        if missing or extra:
            stop(f"{power} and the layout differ: {len(missing)} instances without power, {len(extra)} "
                 f"not in the layout, such as {(missing or sorted(extra))[0]}")
        self.units = dict(zip(self.layout.names, self.layout.units))
        self.index = {inst: number for number, inst in enumerate(self.layout.names)}
        self.slices = len(self.layout.slices())
        self.groups = density.TOP_UNITS if self.slices else density.SLICE_UNITS
        self.classify(steps)
        self.split_clock()
        self.leaf_share()

    def classify(self, steps):
        clock_names = [pattern for kind, pattern in steps if kind == "clock tree"]
        layout_names = [pattern for kind, pattern in steps if kind != "clock tree"]
        self.kind = {}
        self.sub_kind = {}
        for inst, master, kind in zip(self.layout.names, self.layout.masters, self.layout.kinds):
            unit = self.units[inst]
            if master == density.SLICE_MASTER:
                continue
            if kind in density.PASSIVE_KINDS:
                self.kind[inst] = PASSIVE
            elif kind == "BLOCK":
                self.kind[inst] = SRAMS
            elif density.REGISTER.match(master) or LATCH.match(master):
                self.kind[inst] = FLOPS
            elif master == CLOCK_GATE or unit == density.CLOCK_TREE or \
                    any(pattern.fullmatch(inst) for pattern in clock_names):
                self.kind[inst] = CLOCK
            else:
                self.kind[inst] = LOGIC
                if any(pattern.fullmatch(inst) for pattern in layout_names):
                    self.sub_kind[inst] = LAYOUT_BUFFERS
        self.flops = [inst for inst, kind in self.kind.items() if kind == FLOPS]
        if not self.flops:
            stop(f"no flop found in {self.name}")

    def pin(self, inst, name):
        return self.activity.get(f"{inst}.{name}")

    def toggles(self, inst):
        found = self.pin(inst, "Q")
        return None if found is None else found[0] / self.cycle_rate

    # A flop's clock pin power is inside its internal power. The share taken
    # for the clock is the internal power of a flop of the same cell that
    # holds its value at the full clock rate (the median of those whose output
    # never toggles), scaled by the flop's own clock activity.
    def split_clock(self):
        full = 2 * self.cycle_rate
        idle = defaultdict(list)
        annotated = 0
        for inst in self.flops:
            clock, output = self.pin(inst, "CLK"), self.pin(inst, "Q")
            if clock is None or output is None:
                continue
            annotated += 1
            if output[0] == 0 and abs(clock[0] - full) < 1e-3 * full:
                idle[self.power[inst][0]].append(self.power[inst][1])
        if annotated == 0:
            stop(f"no flop of {self.name} has clock and output activity")
        if not idle:
            stop(f"no flop of {self.name} holds its value at the full clock rate, so the clock share is unknown")
        self.idle_w = {master: statistics.median(values) for master, values in idle.items()}
        fallback = statistics.median([value for values in idle.values() for value in values])
        self.clock_w = {}
        for inst in self.flops:
            clock = self.pin(inst, "CLK")
            rate = clock[0] / full if clock else 1.0
            self.clock_w[inst] = min(self.power[inst][1], self.idle_w.get(self.power[inst][0], fallback) * rate)

    # Leaf buffers are the tree's cells on a net that clocks a flop at the full
    # rate, and their power is shared evenly by the sinks on those nets.
    def leaf_share(self):
        full = 2 * self.cycle_rate
        members = defaultdict(list)
        for inst, nets in zip(self.layout.names, self.layout.nets):
            for net in nets:
                if net.startswith("~"):
                    members[net].append(inst)
        leaf_nets = set()
        for inst in self.flops:
            clock = self.pin(inst, "CLK")
            if clock and abs(clock[0] - full) < 1e-3 * full:
                leaf_nets.update(net for net in self.layout.nets[self.index[inst]] if net.startswith("~"))
        leaf_cells, sinks = set(), set()
        for net in leaf_nets:
            for inst in members[net]:
                if self.kind.get(inst) == CLOCK and self.power[inst][0] != CLOCK_GATE:
                    leaf_cells.add(inst)
                elif self.kind.get(inst) in (FLOPS, SRAMS) or self.power[inst][0] in (CLOCK_GATE, density.SLICE_MASTER):
                    sinks.add(inst)
        if not sinks:
            stop(f"no clock sink found on the leaf nets of {self.name}")
        self.leaf_w = sum(self.power[inst][4] for inst in leaf_cells)
        self.leaf_cells = len(leaf_cells)
        self.sinks = len(sinks)
        self.sink_w = self.leaf_w / len(sinks)

    def unit(self, inst):
        return density.group_of(self.units[inst], self.groups)

    def total_w(self):
        return sum(self.power[inst][4] for inst in self.kind)


# report
class Report:
    def __init__(self):
        self.lines = []

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.say("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def kind_sums(level):
    sums = defaultdict(float)
    for inst, kind in level.kind.items():
        sums[kind] += level.power[inst][4]
    return sums


def breakdown(level, report, rows):
    total = level.total_w()
    sums = kind_sums(level)
    buffers = sum(level.power[inst][4] for inst in level.sub_kind)
    report.say(f"{level.name}: {mw(total)} mW in {len(level.kind)} cells, {len(level.flops)} flops, "
               f"clock {level.cycle_rate / 1e6:.1f} MHz")

    # by unit
    by_unit = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    flops = defaultdict(int)
    toggles = defaultdict(list)
    for inst, kind in level.kind.items():
        unit = level.unit(inst)
        by_unit[unit][kind] += level.power[inst][4]
        cells[unit] += 1
        if kind == FLOPS:
            flops[unit] += 1
            rate = level.toggles(inst)
            if rate is not None:
                toggles[unit].append(rate)
    order = list(level.groups) + [density.CLOCK_TREE, density.OTHER, density.PASSIVE]
    header = ["unit", "cells", "flops"] + [f"{kind} mW" for kind in KINDS] + ["total mW", "%", "median toggles"]
    table = []
    for unit in order:
        if unit not in by_unit:
            continue
        unit_total = sum(by_unit[unit].values())
        median = f"{statistics.median(toggles[unit]):.4f}" if toggles[unit] else "-"
        table.append([unit, cells[unit], flops[unit]] + [mw(by_unit[unit][kind]) for kind in KINDS] +
                     [mw(unit_total), share(unit_total, total), median])
        for kind in KINDS:
            if by_unit[unit][kind] or kind == FLOPS:
                rows.append((level.name, unit, kind, by_unit[unit][kind]))
    table.append(["all", len(level.kind), len(level.flops)] + [mw(sums[kind]) for kind in KINDS] +
                 [mw(total), "100.0", f"{statistics.median([rate for rates in toggles.values() for rate in rates]):.4f}"])
    report.say()
    report.table(header, table)
    report.say(f"logic includes {mw(buffers)} mW in {len(level.sub_kind)} buffers added by the layout steps; "
               f"fill, tap and antenna cells are their own kind")

    # clock
    clock_pins = sum(level.clock_w.values())
    flops_w = sums[FLOPS]
    idle = ", ".join(f"{master} {value * 1e6:.2f} uW" for master, value in sorted(level.idle_w.items()))
    report.say()
    report.say(f"clock: tree and gates {mw(sums[CLOCK])} mW (leaf buffers {mw(level.leaf_w)} mW in "
               f"{level.leaf_cells} cells for {level.sinks} sinks, {level.sink_w * 1e6:.2f} uW a sink), "
               f"flops' clock pins {mw(clock_pins)} mW, together {mw(sums[CLOCK] + clock_pins)} mW "
               f"({share(sums[CLOCK] + clock_pins, total)}%)")
    report.say(f"flops: {mw(flops_w)} mW, of which clock pins {mw(clock_pins)} and data {mw(flops_w - clock_pins)}; "
               f"a flop holding its value at the full rate: {idle}")
    return sums, clock_pins


def toggle_table(level, report, rows):
    counts = defaultdict(int)
    power = defaultdict(float)
    unknown = 0
    for inst in level.flops:
        rate = level.toggles(inst)
        if rate is None:
            unknown += 1
            continue
        label = next(label for limit, label in TOGGLE_BINS if rate <= limit)
        counts[label] += 1
        power[label] += level.clock_w[inst]
    known = len(level.flops) - unknown
    table = [[label, counts[label], share(counts[label], known), mw(power[label])] for _, label in TOGGLE_BINS]
    report.say()
    report.say(f"{level.name} flops by output toggles per cycle ({unknown} without activity)")
    report.table(["toggles per cycle", "flops", "%", "clock pins mW"], table)
    for _, label in TOGGLE_BINS:
        rows.append((level.name, label, counts[label], power[label]))


def duty_of(loads):
    flops = sum(count for _, count, _ in loads)
    return sum(count * duty for _, count, duty in loads) / flops if flops else 0.0


def candidate_groups(levels, duty, options, report, rows):
    gate_w = options.gate_clock_pj * 1e-12
    out_w = options.gate_output_pj * 1e-12
    savings = defaultdict(float)
    table = []
    for key, level_name, title, pattern in GROUPS:
        level = levels[level_name]
        member = re.compile(rf"({pattern})(\[|\$|$)")
        insts = [inst for inst in level.flops if member.match(inst)]
        if not insts:
            report.say(f"no flop of {title} in {level.name}")
            continue
        rates = [level.toggles(inst) for inst in insts if level.toggles(inst) is not None]
        pins = sum(level.clock_w[inst] for inst in insts)
        leaf = len(insts) * level.sink_w
        row = [title, level_name, len(insts), mw(pins), mw(leaf),
               f"{statistics.median(rates):.4f}" if rates else "-", f"{max(rates):.4f}" if rates else "-"]
        if duty is not None:
            load = duty.get(key)
            gated = duty.get(f"{key}_early", load)
            if not load:
                stop(f"no load count of {title} in {options.duty}")
            copies = 1
            if level_name == "pbuf_slice":
                copies = len({re.sub(r"^.*\.(u_slice\d+)\..*$", r"\1", name) for name, _, _ in gated})
            # An enable is gated where it pays: its flops' clock pins and leaf
            # share in the idle cycles against the gate's clock pin, the gate's
            # own leaf share and its output in the enabled cycles.
            per_flop = (pins + leaf) / len(insts)
            saving = 0.0
            gated_loads = []
            for name, flops, enable_duty in gated:
                one = flops * per_flop * (1 - enable_duty) - gate_w * level.cycle_rate - level.sink_w \
                    - out_w * level.cycle_rate * enable_duty
                if flops >= options.smallest and one > 0:
                    saving += one / copies
                    gated_loads.append((name, flops, enable_duty))
            counted = sum(flops for _, flops, _ in load) / copies
            kept = sum(flops for _, flops, _ in gated_loads) / copies
            row += [f"{counted:g}", f"{duty_of(load):.4f}", f"{kept:g}", f"{len(gated_loads) / copies:g}",
                    f"{duty_of(gated_loads):.4f}", mw(saving)]
            savings[(level_name, key)] = saving
        table.append(row)
        rows.append([key, level_name, title, len(insts), pins, leaf] + row[5:])
    header = ["group", "level", "flops", "pins mW", "leaf mW", "median toggles", "max toggles"]
    if duty is not None:
        header += ["counted", "load duty", "gated", "gates", "gated duty", "saving mW"]
    report.say()
    report.say("candidate register groups" + ("" if duty is not None else " (no duty file given)"))
    report.table(header, table)
    return savings


def main():
    parser = argparse.ArgumentParser()
    for level in ("top", "slice"):
        parser.add_argument(f"--{level}-power", required=True, help=f"power/instances.tsv of the {level}'s sign-off run")
        parser.add_argument(f"--{level}-activity", required=True, help="activity/activity.tcl of the same run")
        parser.add_argument(f"--{level}-table", required=True, help="layout table from power_density.tcl")
        parser.add_argument(f"--{level}-outline", required=True)
        parser.add_argument(f"--{level}-signoff", help="report.json of the run, for its power figure")
    parser.add_argument("--duty", help="DUTY lines of a workload run with the load counters bound")
    parser.add_argument("--gate-clock-pj", type=float, default=0.0146,
                        help="sg13g2_slgcp_1 clock pin, one rise and one fall")
    parser.add_argument("--gate-output-pj", type=float, default=0.0149,
                        help="sg13g2_slgcp_1 output, one rise and one fall when enabled")
    parser.add_argument("--smallest", type=int, default=2, help="fewest flops behind one gate")
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    steps = layout_steps()
    slice_level = Level("pbuf_slice", options.slice_power, options.slice_activity, options.slice_table,
                        options.slice_outline, steps)
    top = Level("pbuf", options.top_power, options.top_activity, options.top_table, options.top_outline, steps)
    if top.slices == 0:
        stop(f"{options.top_table} places no slice")
    if slice_level.slices:
        stop(f"{options.slice_table} is not a slice's layout")
    levels = {"pbuf": top, "pbuf_slice": slice_level}
    duty = read_duty(options.duty) if options.duty else None

    report = Report()
    unit_rows, toggle_rows, group_rows = [], [], []
    sums = {}
    for level in (top, slice_level):
        sums[level.name], _ = breakdown(level, report, unit_rows)
        report.say()
    for level in (top, slice_level):
        toggle_table(level, report, toggle_rows)

    # whole design
    whole = {kind: sums["pbuf"][kind] + top.slices * sums["pbuf_slice"][kind] for kind in KINDS}
    total = sum(whole.values())
    report.say()
    report.say(f"by level and kind (whole design: the top's own cells and {top.slices} slices)")
    table = []
    for name, values in (("pbuf", sums["pbuf"]), ("pbuf_slice", sums["pbuf_slice"]), ("whole design", whole)):
        level_total = sum(values.values())
        table.append([name] + [mw(values[kind]) for kind in KINDS] + [mw(level_total)])
    report.table(["level"] + [f"{kind} mW" for kind in KINDS] + ["total mW"], table)
    for level, path in ((top, options.top_signoff), (slice_level, options.slice_signoff)):
        figure = read_signoff(path)
        if figure is None:
            continue
        mine = total if level is top else slice_level.total_w()
        deviation = mine * 1e3 / figure - 1
        report.say(f"sign-off figure of {level.name}: {figure:.3f} mW, these tables {mine * 1e3:.3f} mW "
                   f"({100 * deviation:+.3f}%)")
        if abs(deviation) > options.tolerance:
            stop(f"{level.name} sums to {mine * 1e3:.3f} mW, not the sign-off's {figure:.3f} mW")

    savings = candidate_groups(levels, duty, options, report, group_rows)
    if duty is not None:
        top_saving = sum(value for (level, _), value in savings.items() if level == "pbuf")
        slice_saving = sum(value for (level, _), value in savings.items() if level == "pbuf_slice")
        top_after = top.total_w() - top_saving
        slice_after = slice_level.total_w() - slice_saving
        report.say()
        report.say(f"expected: top's own {mw(top.total_w())} -> {mw(top_after)} mW, slice {mw(slice_level.total_w())} "
                   f"-> {mw(slice_after)} mW, whole design {mw(total)} -> {mw(top_after + top.slices * slice_after)} mW")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "breakdown.tsv", "w") as stream:
        stream.write("level\tunit\tkind\tpower_mw\n")
        for level, unit, kind, watts in unit_rows:
            stream.write(f"{level}\t{unit}\t{kind}\t{watts * 1e3:.4f}\n")
        for name, values in (("pbuf", sums["pbuf"]), ("pbuf_slice", sums["pbuf_slice"]), ("whole design", whole)):
            for kind in KINDS:
                stream.write(f"{name}\tall\t{kind}\t{values[kind] * 1e3:.4f}\n")
    with open(out / "toggles.tsv", "w") as stream:
        stream.write("level\ttoggles_per_cycle\tflops\tclock_pins_mw\n")
        for level, label, count, watts in toggle_rows:
            stream.write(f"{level}\t{label}\t{count}\t{watts * 1e3:.4f}\n")
    with open(out / "groups.tsv", "w") as stream:
        stream.write("group\tlevel\ttitle\tflops\tclock_pins_mw\tleaf_mw\tmedian_toggles\tmax_toggles"
                     + ("\tcounted_flops\tload_duty\tgated_flops\tgates\tgated_duty\tsaving_mw" if duty is not None else "") + "\n")
        for row in group_rows:
            row[4] = f"{row[4] * 1e3:.4f}"
            row[5] = f"{row[5] * 1e3:.4f}"
            stream.write("\t".join(str(cell) for cell in row) + "\n")
    (out / "breakdown.txt").write_text("\n".join(report.lines) + "\n")
    print(f"power_breakdown: tables in {out}")


if __name__ == "__main__":
    main()
