#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def fail(text):
    sys.exit(f"scan_chains: FAIL {text}")


# Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False
        self.gate_clock = self.gate_out = None

    def is_output(self, pin):
        return self.direction.get(pin.split("[")[0]) == "output"

    def follower(self):
        """(input, output, inverting) of a buffer or an inverter, else None."""
        outputs = [pin for pin, way in self.direction.items() if way == "output"]
        inputs = [pin for pin, way in self.direction.items() if way == "input"]
        if self.sequential or len(outputs) != 1 or len(inputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.function.get(outputs[0], ""))
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], outputs[0], True
        return None

    def is_scan_flop(self):
        return self.sequential and {"SCD", "SCE", "CLK", "Q"} <= self.direction.keys()


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            if match := re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
                cell = cells.setdefault(match[1], Cell(match[1]))
                pin = None
            elif cell is None:
                continue
            elif match := re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line):
                if match[1] == "bus" or "[" not in match[2]:
                    pin = match[2]
            elif match := re.match(r'\s*direction\s*:\s*"?(\w+)"?', line):
                if pin:
                    cell.direction[pin] = match[1]
            elif match := re.match(r'\s*function\s*:\s*"([^"]*)"', line):
                if pin:
                    cell.function[pin] = match[1]
            elif re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line):
                cell.sequential = True
            elif re.match(r'\s*clock_gate_clock_pin\s*:\s*"?true', line):
                cell.gate_clock = pin
            elif re.match(r'\s*clock_gate_out_pin\s*:\s*"?true', line):
                cell.gate_out = pin
    if not cells:
        fail("no cells in the Liberty files")
    return cells


# structural Verilog
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_verilog(path, modules):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def number():
        token = take()
        if not token.isdigit():
            fail(f"{path}: expected a number, found '{token}' at token {position}")
        return int(token)

    def expression(module):
        """The bit nets of an expression, most significant first."""
        token = take()
        if token == "{":
            found = []
            while True:
                found += expression(module)
                if take() == "}":
                    return found
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail(f"{path}: unknown constant {token} in {module.name}")
            bits = bin(int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in bits.zfill(int(width))[-int(width):]]
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while position < len(tokens):
        take("module")
        module = Module(take())
        if peek() == "(":
            take("(")
            while (token := take()) != ")":
                if token != ",":
                    module.ports.append(token)
        take(";")
        while (token := take()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take("[")
                    high = number()
                    take(":")
                    low = number()
                    take("]")
                    span = (high, low)
                while True:
                    net = take()
                    if span:
                        module.ranges[net] = span
                    if token != "wire":
                        module.direction[net] = token
                    if take() == ";":
                        break
            elif token == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    fail(f"{path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns += list(zip(target, source))
            else:
                cell, instance = token, take()
                take("(")
                pins = {}
                while (token := take()) != ")":
                    if token == ",":
                        continue
                    if token != ".":
                        fail(f"{path}: {instance} of {cell} is connected by order")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                take(";")
                module.instances.append((cell, instance, pins))
        modules[module.name] = module


# flat design
class Design:
    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.flatten(modules, self.top, "", {})
        self.driver = {}
        self.loads = defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.leaves):
            for pin, net in pins.items():
                net = self.find(net)
                if cells[cell].is_output(pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.describe(self.driver[net])} and {name}/{pin}")
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        for port in self.top.ports:
            for bit in self.top.bits(port):
                if self.top.direction.get(port) == "input":
                    self.driver.setdefault(self.find(bit), ("port", bit))
                else:
                    self.loads[self.find(bit)].append(("port", bit))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants and the top's own nets keep their names.
            if first.startswith("1'b") or "/" not in first:
                first, second = second, first
            self.parent[first] = second

    def flatten(self, modules, module, path, outside):
        def local(net):
            if net.startswith("1'b"):
                return net
            return outside.get(net, f"{path}{net}")

        for target, source in module.assigns:
            self.join(local(target), local(source))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for pin, nets in pins.items():
                    bits = child.bits(pin)
                    if nets and len(bits) != len(nets):
                        fail(f"{path}{name}: {len(nets)} nets on {len(bits)} bits of {cell}.{pin}")
                    for bit, net in zip(bits, nets):
                        mapping[bit] = local(net)
                self.flatten(modules, child, f"{path}{name}/", mapping)
            elif cell in self.cells:
                flat = {}
                for pin, nets in pins.items():
                    if len(nets) == 1:
                        flat[pin] = local(nets[0])
                    else:
                        for index, net in enumerate(nets):
                            flat[f"{pin}[{len(nets) - 1 - index}]"] = local(net)
                self.leaves.append((cell, f"{path}{name}", flat))
            else:
                fail(f"{path}{name}: no Liberty cell or netlist for {cell}")

    def describe(self, item):
        where, pin = item
        return pin if where == "port" else f"{self.leaves[where][1]}/{pin}"

    def net_of(self, index, pin):
        net = self.leaves[index][2].get(pin)
        return None if net is None else self.find(net)

    def scan_loads(self, net, inverted=False, seen=None):
        """Scan data pins and output ports behind net, through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            fail(f"a loop of buffers at {net}")
        seen.add(net)
        found = []
        for where, pin in self.loads.get(net, []):
            if where == "port":
                found.append((where, pin, inverted))
                continue
            cell = self.cells[self.leaves[where][0]]
            follower = cell.follower()
            if follower and pin == follower[0]:
                out = self.net_of(where, follower[1])
                if out is not None:
                    found += self.scan_loads(out, inverted ^ follower[2], seen)
            elif cell.is_scan_flop() and pin == "SCD":
                found.append((where, pin, inverted))
        return found

    def clock_root(self, index):
        """The top port that clocks a flop, through buffers, inverters and clock gates."""
        net = self.net_of(index, "CLK")
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            where, pin = self.driver[net]
            if where == "port":
                return pin
            cell = self.cells[self.leaves[where][0]]
            follower = cell.follower()
            if follower and pin == follower[1]:
                net = self.net_of(where, follower[0])
            elif cell.gate_out and pin == cell.gate_out:
                net = self.net_of(where, cell.gate_clock)
            else:
                return f"{self.leaves[where][1]}/{pin}"
        return None


def trace(design, top_width):
    chains = []
    placed = {}
    for index in range(top_width):
        start = design.find(f"scan_in[{index}]")
        net, inverted, flops, domains = start, False, [], set()
        while True:
            loads = design.scan_loads(net, inverted)
            ports = [item for item in loads if item[0] == "port" and item[1].startswith("scan_out[")]
            flops_next = [item for item in loads if item[0] != "port"]
            wrong = [pin for _, pin, _ in ports if pin != f"scan_out[{index}]"]
            if wrong:
                fail(f"chain {index} reaches {wrong[0]} after {len(flops)} flops")
            if ports and not flops_next:
                inverted = ports[0][2]
                break
            if len(flops_next) != 1:
                what = "no scan flop and no scan_out" if not flops_next else f"{len(flops_next)} scan flops"
                fail(f"chain {index} breaks after {len(flops)} flops: {what} at net {net}")
            where, _, inverted = flops_next[0]
            name = design.leaves[where][1]
            if name in placed:
                fail(f"chain {index} reaches {name}, already in chain {placed[name]}")
            placed[name] = index
            flops.append(where)
            domains.add(design.clock_root(where))
            net = design.net_of(where, "Q")
            if net is None:
                fail(f"chain {index} stops at {name}, whose Q is open")
        if not flops:
            fail(f"chain {index} holds no flop")
        if len(domains) != 1 or None in domains or not all(domain in design.top.direction for domain in domains):
            fail(f"chain {index} is clocked by {', '.join(sorted(map(str, domains)))}")
        chains.append((index, domains.pop(), len(flops), inverted,
                       design.leaves[flops[0]][1], design.leaves[flops[-1]][1]))
    scan_flops = [name for cell, name, _ in design.leaves if design.cells[cell].is_scan_flop()]
    outside = [name for name in scan_flops if name not in placed]
    if outside:
        fail(f"{len(outside)} scan flops are in no chain, such as {outside[0]}")
    return chains, len(scan_flops)


BENCH = """`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = {chain_count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int DOMAIN [CHAINS] = '{{{domains}}};

{declarations}
  wire [CHAINS-1:0] scan_out;

  {top} dut (
{connections}
  );

  // pattern bit of a chain at a shift
  function automatic bit pattern(int chain, int shift);
    int unsigned value = shift * 32'h9e3779b1 ^ chain * 32'h85ebca6b;
    value ^= value >> 15;
    value *= 32'h2c1b3c6d;
    value ^= value >> 12;
    return value[7];
  endfunction

  task automatic pulse(int domain);
{pulses}
  endtask

  int errors [CHAINS];

  // Each clock shifts its own chains while the other clocks stay low, so a
  // chain that crosses a domain loses its pattern.
  task automatic shift(int domain);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (DOMAIN[chain] == domain && LENGTH[chain] > cycles) cycles = LENGTH[chain];
    cycles += 64;
    for (int step = 0; step < cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DOMAIN[chain] != domain) continue;
        if (step >= LENGTH[chain] && scan_out[chain] !== (pattern(chain, step - LENGTH[chain]) ^ INVERTED[chain])) begin
          if (errors[chain] < 3)
            $display("SCAN FAIL chain %0d shift %0d: %b, expected %b", chain, step, scan_out[chain],
                     pattern(chain, step - LENGTH[chain]) ^ INVERTED[chain]);
          errors[chain]++;
        end
        scan_in[chain] = pattern(chain, step);
      end
      pulse(domain);
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    #(PERIOD);
    for (int domain = 0; domain < {clock_count}; domain++) shift(domain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d, %0d flops: %0d errors", chain, LENGTH[chain], errors[chain]);
      failed += (errors[chain] != 0);
    end
    if (failed)
      $display("RESULT FAIL %0d chains", failed);
    else
      $display("RESULT PASS");
    $finish;
  end

endmodule
"""


def bench(design, chains, high, path):
    top = design.top
    clocks = sorted({clock for _, clock, *_ in chains})
    declarations, connections, pulses = [], [], []
    for port in top.ports:
        if top.direction.get(port) != "input":
            continue
        width = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else ""
        value = "1'b1" if port in high and port not in clocks else "'0"
        declarations.append(f"  logic {width}{port} = {value};")
    for port in top.ports:
        if top.direction.get(port) == "input" or port == "scan_out":
            connections.append(f"    .{port}({port})")
    for number, clock in enumerate(clocks):
        pulses.append(f"    if (domain == {number}) begin\n"
                      f"      #(PERIOD / 2.0) {clock} = 1'b1;\n"
                      f"      #(PERIOD / 2.0) {clock} = 1'b0;\n"
                      f"    end")
    if len(chains) != top.ranges["scan_out"][0] + 1:
        fail(f"{len(chains)} chains for {top.ranges['scan_out'][0] + 1} scan_out bits")
    text = BENCH.format(chain_count=len(chains), clock_count=len(clocks),
                        lengths=", ".join(str(chain[2]) for chain in chains),
                        inverted=", ".join(str(int(chain[3])) for chain in chains),
                        domains=", ".join(str(clocks.index(chain[1])) for chain in chains),
                        declarations="\n".join(declarations), top=top.name,
                        connections=",\n".join(connections), pulses="\n".join(pulses))
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--high", action="append", default=[], help="an input held at 1 while shifting")
    parser.add_argument("netlists", nargs="+", help="the top's netlist, then those of its hardened blocks")
    options = parser.parse_args()

    cells = read_liberty(options.lib)
    modules = {}
    for netlist in options.netlists:
        parse_verilog(netlist, modules)
    if options.top not in modules:
        fail(f"no module {options.top} in {' '.join(options.netlists)}")
    design = Design(modules, options.top, cells)
    top = design.top
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        fail(f"{top.name} has no scan_in and scan_out buses")
    for port in options.high:
        if top.direction.get(port) != "input":
            fail(f"{top.name} has no input {port}")
    chains, flops = trace(design, top.ranges["scan_in"][0] + 1)

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.tsv", "w") as table:
        table.write("chain\tclock\tflops\tinverted\tfirst\tlast\n")
        for chain in chains:
            table.write("\t".join(map(str, chain)) + "\n")
    bench(design, chains, set(options.high), out / "scan_tb.sv")
    for chain in chains:
        print(f"scan_chains: chain {chain[0]} on {chain[1]}, {chain[2]} flops")
    print(f"scan_chains: {len(chains)} chains, {flops} scan flops, {len(design.leaves)} cells")


if __name__ == "__main__":
    main()
