#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent

# tolerance on every arc compared, and the conditions of the views: the
# SDC's output load and no port slew, as the views are written without drivers
TOLERANCE_NS = 0.020
LOAD_PF = 0.010
SLEW_NS = 0.0

STA_TIMEOUT_S = 900


def stop(text):
    sys.exit(f"check_views: FAIL {text}")


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    at = 0

    def fail(reason):
        stop(f"{path}: {reason} near '{' '.join(tokens[max(at - 3, 0):at + 3])}'")

    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            if len(stack) == 1:
                fail("unbalanced '}'")
            stack.pop()
            at += 1
            continue
        if at + 1 >= len(tokens):
            fail("unexpected end")
        mark = tokens[at + 1]
        if mark == ":":
            if at + 2 >= len(tokens):
                fail("attribute without value")
            stack[-1].attributes[name] = unquote(tokens[at + 2])
            at += 3
        elif mark == "(":
            close = at + 2
            args = []
            while close < len(tokens) and tokens[close] != ")":
                if tokens[close] != ",":
                    args.append(unquote(tokens[close]))
                close += 1
            if close >= len(tokens):
                fail("unclosed '('")
            at = close + 1
            if at < len(tokens) and tokens[at] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
                continue
            stack[-1].complex.setdefault(name, []).append(args)
        else:
            fail("unparsed statement")
        if at < len(tokens) and tokens[at] == ";":
            at += 1
    if len(stack) != 1:
        stop(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.each("library")
    if len(libraries) != 1:
        stop(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(strings):
    return [float(value) for text in strings for value in text.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


class View:
    def __init__(self, path, design):
        self.path = path
        library = read_liberty(path)
        self.templates = {group.args[0]: group for group in library.each("lu_table_template")}
        cells = [cell for cell in library.each("cell") if cell.args == [design]]
        if len(cells) != 1:
            stop(f"{path} holds no cell {design}")
        self.pins = {}
        self.collect(cells[0])
        if not self.pins:
            stop(f"{path}: cell {design} has no pins")

    def collect(self, group):
        for child in group.groups:
            if child.kind == "pin":
                self.pins[child.args[0]] = child
            if child.kind in ("bus", "bundle", "pin"):
                self.collect(child)

    def direction(self, port):
        return self.pins[port].attributes.get("direction", "")

    def clocks(self):
        return sorted(name for name, pin in self.pins.items() if pin.attributes.get("clock") == "true")

    def arcs(self, port):
        return [group for group in self.pins[port].each("timing")]

    def table(self, table, point):
        if table.args[0] == "scalar":
            variables = []
        else:
            template = self.templates.get(table.args[0])
            if template is None:
                stop(f"{self.path}: no template {table.args[0]}")
            variables = [template.attributes[f"variable_{k}"] for k in (1, 2, 3)
                         if f"variable_{k}" in template.attributes]
        axes = []
        for k, variable in enumerate(variables, 1):
            source = table.complex.get(f"index_{k}") or template.complex.get(f"index_{k}")
            if not source:
                stop(f"{self.path}: table {table.kind} has no index_{k}")
            if variable not in point:
                stop(f"{self.path}: table variable {variable} is not checked")
            axes.append((numbers(source[0]), point[variable]))
        rows = [numbers([text]) for args in table.complex.get("values", []) for text in args]
        if not rows:
            stop(f"{self.path}: table {table.kind} has no values")
        if len(axes) == 0:
            return rows[0][0]
        if len(axes) == 1:
            return interpolate(axes[0][0], [value for row in rows for value in row], axes[0][1])
        if len(axes) > 2 or len(rows) != len(axes[0][0]):
            stop(f"{self.path}: table {table.kind} of unexpected shape")
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], column, axes[0][1])

    def value(self, port, clock, arc, edge):
        """The arc's time in ns, or None where the view has no such arc."""
        pin = self.pins[port]
        kind = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}[arc]
        table = {"setup": f"{edge}_constraint", "hold": f"{edge}_constraint"}.get(arc, f"cell_{edge}")
        # A timer indexes a view's output tables by the whole net's
        # capacitance, the pin's own included.
        load = LOAD_PF + float(pin.attributes.get("capacitance", 0.0))
        point = {"related_pin_transition": SLEW_NS, "constrained_pin_transition": SLEW_NS,
                 "input_net_transition": SLEW_NS, "total_output_net_capacitance": load}
        found = []
        for timing in pin.each("timing"):
            if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != kind:
                continue
            for group in timing.each(table):
                found.append(self.table(group, point))
        if not found:
            return None
        return min(found) if arc == "early" else max(found)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


CHECKED_TYPES = {"setup_rising", "hold_rising", "rising_edge"}


def pick_ports(view, patterns):
    """A few ports of each interface: first and last of each direction, and
    the one with the longest setup or clock-to-output in the view."""
    picks = []
    for pattern in patterns:
        matched = sorted((name for name in view.pins if fnmatch.fnmatchcase(name, pattern)
                          and view.pins[name].kind == "pin"), key=natural)
        if not matched:
            stop(f"{view.path}: no port matches {pattern}")
        for direction, arc in (("input", "setup"), ("output", "late")):
            ports = [name for name in matched if view.direction(name) == direction]
            if not ports:
                continue
            chosen = [ports[0], ports[-1]]

            def longest(name):
                times = [view.value(name, clock, arc, edge) for clock in view.clocks() for edge in ("rise", "fall")]
                times = [time for time in times if time is not None]
                return max(times) if times else float("-inf")

            chosen.append(max(ports, key=longest))
            for name in chosen:
                if (pattern, name) not in picks:
                    picks.append((pattern, name))
    return picks


def requests_for(view, picks):
    lines = []
    for _, port in picks:
        clocks = sorted({timing.attributes["related_pin"] for timing in view.arcs(port)
                         if "related_pin" in timing.attributes})
        for timing in view.arcs(port):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in CHECKED_TYPES:
                stop(f"{view.path}: {port} has a {kind} arc, which this check does not compare")
        for clock in clocks or view.clocks():
            lines.append(f"{view.direction(port)} {port} {clock}")
    return lines


def measure(design, corner, netlist, spef, sdc, libs, requests, work):
    work.mkdir(parents=True, exist_ok=True)
    request_file = work / f"{design}_{corner}.requests"
    result_file = work / f"{design}_{corner}.sta"
    log = work / f"{design}_{corner}.log"
    request_file.write_text("\n".join(requests) + "\n")
    result_file.unlink(missing_ok=True)
    env = dict(os.environ, VIEWS_DESIGN=design, VIEWS_NETLIST=str(netlist), VIEWS_SPEF=str(spef),
               VIEWS_SDC=str(sdc), VIEWS_LIBS=" ".join(libs), VIEWS_REQUESTS=str(request_file),
               VIEWS_LOAD=str(LOAD_PF), VIEWS_RESULT=str(result_file))
    command = [os.environ.get("STA_EXE", "sta"), "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "check_views.tcl")]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=STA_TIMEOUT_S)
    except FileNotFoundError:
        return f"{command[0]} is not on PATH"
    except subprocess.TimeoutExpired:
        return f"{design} at {corner}: timing stopped after {STA_TIMEOUT_S} s (see {log})"
    text = log.read_text(errors="replace")
    if done.returncode != 0 or not result_file.is_file():
        reason = re.search(r"check_views: FAIL .*", text) or re.search(r"Error: .*", text)
        return f"{design} at {corner}: {reason.group(0) if reason else f'exit {done.returncode}'} (see {log})"
    measured = {}
    for line in result_file.read_text().splitlines():
        parts = line.split()
        if len(parts) != 5:
            return f"{design} at {corner}: unparsed line '{line}' in {result_file}"
        port, clock, arc, edge, value = parts
        try:
            measured[(port, clock, arc, edge)] = None if value == "none" else float(value)
        except ValueError:
            return f"{design} at {corner}: unparsed value in '{line}'"
    return measured


def check_liberty(options):
    views = Path(options.views)
    sdc = Path(options.sdc)
    netlist = views / f"{options.design}.v"
    corners = {}
    for item in options.libs:
        corner, _, files = item.partition("=")
        if not files:
            stop(f"--libs {item} names no files")
        corners[corner] = [name for name in files.split(",") if name]
    for path in [sdc, netlist] + [Path(name) for files in corners.values() for name in files]:
        if not path.is_file():
            stop(f"missing {path}")
    for corner in corners:
        for suffix in ("lib", "spef"):
            path = views / f"{options.design}_{corner}.{suffix}"
            if not path.is_file():
                stop(f"missing {path}")

    loaded = {corner: View(views / f"{options.design}_{corner}.lib", options.design) for corner in corners}
    picks = {}
    requests = {}
    for corner, view in loaded.items():
        picks[corner] = pick_ports(view, options.ports)
        requests[corner] = requests_for(view, picks[corner])

    work = Path(options.work)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = {corner: pool.submit(measure, options.design, corner, netlist,
                                    views / f"{options.design}_{corner}.spef", sdc, corners[corner],
                                    requests[corner], work)
                for corner in corners}
        results = {corner: job.result() for corner, job in jobs.items()}
    errors = [result for result in results.values() if isinstance(result, str)]
    if errors:
        stop("; ".join(errors))

    rows = []
    misses = []
    for corner, view in loaded.items():
        measured = results[corner]
        interface = dict((port, pattern) for pattern, port in picks[corner])
        for (port, clock, arc, edge), sta in measured.items():
            lib = view.value(port, clock, arc, edge)
            if lib is None and sta is None:
                verdict, difference = "none", None
            elif lib is None or sta is None:
                verdict, difference = "missing arc", None
            else:
                difference = lib - sta
                verdict = "pass" if abs(difference) <= TOLERANCE_NS else "miss"
            row = (options.design, corner, interface[port], port, clock, arc, edge, lib, sta, difference, verdict)
            rows.append(row)
            if verdict in ("miss", "missing arc"):
                misses.append(row)

    def number(value, sign=""):
        return "--" if value is None else f"{value:{sign}.4f}"

    if options.table:
        with open(options.table, "a") as table:
            if table.tell() == 0:
                table.write("level\tcorner\tinterface\tport\tclock\tarc\tedge\tliberty_ns\tsta_ns\tdiff_ns\tresult\n")
            for row in rows:
                table.write("\t".join(list(row[:7]) + [number(row[7]), number(row[8]), number(row[9], "+"), row[10]])
                            + "\n")

    print(f"{'level':<11} {'corner':<6} {'ports':>5} {'arcs':>5}  {'worst diff':>10}  {'at':<34} result")
    for corner in loaded:
        own = [row for row in rows if row[1] == corner]
        compared = [row for row in own if row[9] is not None]
        worst = max(compared, key=lambda row: abs(row[9]), default=None)
        where = f"{worst[3]} {worst[5]} {worst[6]}" if worst else "--"
        failed = sum(row[10] in ("miss", "missing arc") for row in own)
        print(f"{options.design:<11} {corner:<6} {len({row[3] for row in own}):>5} {len(compared):>5}  "
              f"{number(worst[9] if worst else None, '+'):>10}  {where:<34} {'FAIL' if failed else 'pass'}")
    for row in misses:
        print(f"check_views: FAIL {row[0]} {row[1]} {row[3]} {row[5]} {row[6]}: {row[10]}, "
              f"liberty {number(row[7])} ns, routed {number(row[8])} ns")
    if misses:
        print(f"check_views: FAIL {len(misses)} of {len(rows)} arcs of {options.design} "
              f"outside {TOLERANCE_NS * 1000:.0f} ps or missing")
        return 1
    compared = sum(row[9] is not None for row in rows)
    print(f"check_views: {options.design} {compared} arcs at {len(loaded)} corners within "
          f"{TOLERANCE_NS * 1000:.0f} ps, {len(rows) - compared} absent from view and routed timing alike")
    return 0


def report(check, name, failures):
    """Prints the first twelve findings of a check on a file; 1 if any."""
    for failure in failures[:12]:
        print(f"{check}: FAIL {name}: {failure}")
    if len(failures) > 12:
        print(f"{check}: FAIL {name}: {len(failures) - 12} more findings")
    return 1 if failures else 0


# GDS

def read_def(path):
    design, scale, die = None, None, None
    masters = {}
    inside = False
    try:
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    corners = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = corners[:4]
                elif words[0] == "COMPONENTS":
                    inside = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif inside and words[0] == "-":
                    masters[words[2]] = masters.get(words[2], 0) + 1
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not design or not scale or not die or len(die) != 4 or not masters:
        stop(f"{path}: no design, units, outline or components")
    return design, [value / scale for value in die], masters


def check_gds(options):
    import klayout.db as db

    path = Path(options.gds)
    if not path.is_file():
        stop(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    shapes = {cell.cell_index(): sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
              for cell in layout.each_cell()}

    def laid_out(cell):
        return shapes[cell.cell_index()] > 0 or any(shapes[index] for index in cell.called_cells())

    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    designs = [read_def(name) for name in options.defs]
    if tops != [designs[0][0]]:
        failures.append(f"top cells {tops}, expected {designs[0][0]}")
    for design, die, masters in designs:
        if not layout.has_cell(design):
            failures.append(f"no cell {design}")
            continue
        cell = layout.cell(design)
        box = cell.dbbox()
        outline = [box.left, box.bottom, box.right, box.top]
        if any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
            failures.append(f"{design} spans {outline}, its DEF {die}")
        placed = {}
        for instance in cell.each_inst():
            count = instance.size() if instance.is_regular_array() else 1
            placed[instance.cell.name] = placed.get(instance.cell.name, 0) + count
        for master, count in sorted(masters.items()):
            if placed.get(master, 0) != count:
                failures.append(f"{design} holds {placed.get(master, 0)} {master}, its DEF {count}")
            elif not laid_out(layout.cell(master)):
                failures.append(f"{master} in {design} is empty")
        blocks = ", ".join(f"{placed[name]} {name}" for name in sorted(placed)
                           if name in masters and not name.startswith("sg13g2_"))
        print(f"check_views: {path.name} {design}: {sum(masters.values())} instances of "
              f"{len(masters)} masters, outline {box.width():.2f} x {box.height():.2f} um"
              + (f", with {blocks}" if blocks else ""))
    return report("check_views", path.name, failures)


def main():
    parser = argparse.ArgumentParser(description="checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="a GDS against the DEF of each cell that it must hold")
    gds.add_argument("gds")
    gds.add_argument("defs", nargs="+")
    liberty = commands.add_parser("liberty", help="a level's timing views against its routed timing")
    liberty.add_argument("--design", required=True)
    liberty.add_argument("--views", required=True)
    liberty.add_argument("--sdc", required=True)
    liberty.add_argument("--libs", nargs="+", required=True, metavar="CORNER=LIB,...")
    liberty.add_argument("--ports", nargs="+", required=True)
    liberty.add_argument("--work", required=True)
    liberty.add_argument("--table")
    liberty.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    if options.command == "gds":
        return check_gds(options)
    return check_liberty(options)


if __name__ == "__main__":
    sys.exit(main())
