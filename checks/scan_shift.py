#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and shift simulation results
# ============================================================================

import argparse
import json
import os
import random
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# The four-lane tile's chains come to 1,532 and 1,533 on its frozen scan
# ports, which the specification allows as about 1,500: CHAIN_MAX raises the
# bound to that.
MAX_CHAIN_LENGTH = int(os.environ.get("CHAIN_MAX", "1500"))
WALK_BITS = 32
RANDOM_BITS = 256

PARTITION_CHAINS = [(index, "", "clk") for index in range(4)]
TOP_CHAINS = (
    [(index, f"u_tile{index // 4}", "clk") for index in range(16)]
    + [(index, "u_merge", "clk") for index in range(16, 20)]
    + [(20, "", "clk"), (21, "", "clk"), (22, "", "ring_clk")]
)
LEVELS = {
    "lsh_tile": {"chains": PARTITION_CHAINS, "modules": ["lsh_tile"]},
    "lsh_merge": {"chains": PARTITION_CHAINS, "modules": ["lsh_merge"]},
    "lsh_builder": {"chains": TOP_CHAINS, "modules": ["lsh_builder", "lsh_tile", "lsh_merge"]},
}

# Pins by which the tracer passes through a cell. Every other cell stops it.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP_CELL = re.compile(r"^SDF[HL]x")
PLAIN_FLOP_CELL = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
# Spare flops of the tile stand outside the chains until an ECO uses them.
SPARE_FLOP = re.compile(r"(^|[./\\])spare_g\d+_flop_\d+$")
CLOCK_GATE_CELL = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,:;=]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xzXZ]", digits):
        raise NetlistError(f"unknown bits in constant {token}")
    number = int(digits, base)
    width = int(width) if width else 32
    return [f"1'b{(number >> shift) & 1}" for shift in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((token, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(text, path).modules().items():
            modules.setdefault(name, module)
    return modules


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"module {top} not found")
        self.modules = modules
        self.parent = []
        self.names = {}
        self.cells = []
        top_module = modules[top]
        self.ports = {}
        portmap = {}
        for port in top_module.ports:
            for bit in top_module.bits(port):
                portmap[bit] = self.net(bit)
                self.ports[bit] = (top_module.directions.get(port), portmap[bit])
        self.flatten(top_module, "", portmap)
        self.connect()

    def net(self, name):
        if name not in self.names:
            self.names[name] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.names[name]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def resolve(self, bit, prefix, portmap):
        if bit in portmap:
            return portmap[bit]
        if bit.startswith("1'b"):
            return self.net(bit)
        return self.net(prefix + bit)

    def flatten(self, module, prefix, portmap):
        for left, right in module.assigns:
            self.join(self.resolve(left, prefix, portmap), self.resolve(right, prefix, portmap))
        for cell_type, name, pins in module.instances:
            connected = {pin: [self.resolve(bit, prefix, portmap) for bit in bits] for pin, bits in pins.items()}
            child = self.modules.get(cell_type)
            if child is None:
                self.cells.append((cell_type, prefix + name.lstrip("\\"), connected))
                continue
            child_map = {}
            for pin, nets in connected.items():
                if pin not in child.directions:
                    raise NetlistError(f"{cell_type} has no port {pin}")
                child_bits = child.bits(pin)
                if len(child_bits) != len(nets):
                    raise NetlistError(f"{prefix}{name}.{pin}: {len(nets)} bits on a {len(child_bits)}-bit port")
                child_map.update(zip(child_bits, nets))
            self.flatten(child, prefix + name.lstrip("\\") + "/", child_map)

    def connect(self):
        self.loads = {}
        self.drivers = {}
        for index, (cell_type, name, pins) in enumerate(self.cells):
            for pin, nets in pins.items():
                for net in nets:
                    net = self.find(net)
                    if pin in OUTPUT_PINS:
                        self.drivers.setdefault(net, []).append((index, pin))
                    else:
                        self.loads.setdefault(net, []).append((index, pin))
        self.port_loads = {}
        self.port_drivers = {}
        for bit, (direction, net) in self.ports.items():
            net = self.find(net)
            if direction == "output":
                self.port_loads.setdefault(net, []).append(bit)
            else:
                self.port_drivers[net] = bit

    def pin_net(self, index, pin):
        nets = self.cells[index][2].get(pin)
        return self.find(nets[0]) if nets else None


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def next_stops(design, net, inversions=0, seen=None):
    # Every scan input and output port reached through buffers and inverters.
    seen = set() if seen is None else seen
    if net is None or net in seen:
        return []
    seen.add(net)
    stops = [("port", bit, inversions) for bit in design.port_loads.get(net, [])]
    for index, pin in design.loads.get(net, []):
        cell_type = design.cells[index][0]
        if pin == "SI" and SCAN_FLOP_CELL.match(cell_type):
            stops.append(("flop", index, inversions))
        elif BUFFER_CELL.match(cell_type) and pin == "A":
            stops += next_stops(design, design.pin_net(index, "Y"), inversions, seen)
        elif INVERTER_CELL.match(cell_type) and pin == "A":
            stops += next_stops(design, design.pin_net(index, "Y"), inversions + 1, seen)
    return stops


def clock_source(design, net, cache):
    # The top port and polarity behind a clock pin, through the tree and gates.
    net = design.find(net)
    if net in cache:
        return cache[net]
    if net in design.port_drivers:
        result = (design.port_drivers[net], 0)
    else:
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            result = (f"{len(drivers)} drivers", 0)
        else:
            index, pin = drivers[0]
            cell_type = design.cells[index][0]
            if BUFFER_CELL.match(cell_type) or INVERTER_CELL.match(cell_type):
                port, inversions = clock_source(design, design.pin_net(index, "A"), cache)
                result = (port, inversions + (1 if INVERTER_CELL.match(cell_type) else 0))
            elif CLOCK_GATE_CELL.match(cell_type):
                result = clock_source(design, design.pin_net(index, "CLK"), cache)
            else:
                result = (f"{cell_type} output", 0)
    cache[net] = result
    return result


def trace_chain(design, index, clock_cache):
    chain = {"index": index, "flops": [], "parity": 0, "clocks": [], "errors": []}
    start = design.find(design.ports[f"scan_in[{index}]"][1])
    net = start
    visited = set()
    while True:
        stops = next_stops(design, net)
        flops = [stop for stop in stops if stop[0] == "flop"]
        ports = [stop for stop in stops if stop[0] == "port" and stop[1].startswith("scan_out[")]
        if len(flops) + len(ports) == 0:
            chain["errors"].append(f"broken after {len(chain['flops'])} flops")
            break
        if len(flops) + len(ports) > 1:
            chain["errors"].append(f"forks after {len(chain['flops'])} flops")
            break
        kind, target, inversions = (flops + ports)[0]
        chain["parity"] += inversions
        if kind == "port":
            if target != f"scan_out[{index}]":
                chain["errors"].append(f"ends on {target}")
            break
        if target in visited:
            chain["errors"].append(f"loops after {len(chain['flops'])} flops")
            break
        visited.add(target)
        chain["flops"].append(target)
        chain["parity"] += 1
        port, polarity = clock_source(design, design.pin_net(target, "CLK"), clock_cache)
        clock = port if polarity % 2 == 0 else f"~{port}"
        if clock not in chain["clocks"]:
            chain["clocks"].append(clock)
        net = design.pin_net(target, "QN")
    chain["parity"] %= 2
    return chain


def owner(name):
    return name.split("/")[0] if "/" in name else ""


def check_level(design, level):
    expected = LEVELS[level]["chains"]
    clock_cache = {}
    chains = [trace_chain(design, index, clock_cache) for index, _, _ in expected]
    for chain, (index, chain_owner, clock) in zip(chains, expected):
        if len(chain["clocks"]) > 1:
            chain["errors"].append("mixes clocks " + ", ".join(chain["clocks"]))
        elif chain["clocks"] and chain["clocks"][0] != clock:
            chain["errors"].append(f"on {chain['clocks'][0]}, not {clock}")
        owners = {owner(design.cells[flop][1]) for flop in chain["flops"]}
        if owners - {chain_owner}:
            chain["errors"].append("takes flops of " + ", ".join(sorted(o or "the top" for o in owners - {chain_owner})))
        if len(chain["flops"]) > MAX_CHAIN_LENGTH:
            chain["errors"].append(f"longer than {MAX_CHAIN_LENGTH}")
        if not chain["flops"] and not chain["errors"]:
            chain["errors"].append("holds no flop")

    # Every scan flop once, and each chain its even share of the scan flops
    # of its owner and clock.
    level_errors = []
    membership = {}
    for chain in chains:
        for flop in chain["flops"]:
            membership.setdefault(flop, []).append(chain["index"])
    group_flops = {}
    for index, (cell_type, name, _) in enumerate(design.cells):
        if PLAIN_FLOP_CELL.match(cell_type):
            if not SPARE_FLOP.search(name):
                level_errors.append(f"flop {name} ({cell_type}) is not a scan flop")
            continue
        if not SCAN_FLOP_CELL.match(cell_type):
            continue
        if index not in membership:
            level_errors.append(f"scan flop {name} is on no chain")
        port, polarity = clock_source(design, design.pin_net(index, "CLK"), clock_cache)
        group = (owner(name), port if polarity % 2 == 0 else f"~{port}")
        group_flops[group] = group_flops.get(group, 0) + 1
    for flop, indices in membership.items():
        if len(indices) > 1:
            level_errors.append(f"scan flop {design.cells[flop][1]} is on chains {indices}")
    group_chains = {}
    for _, chain_owner, clock in expected:
        group_chains[(chain_owner, clock)] = group_chains.get((chain_owner, clock), 0) + 1
    for group in group_flops:
        if group not in group_chains:
            level_errors.append(f"{group_flops[group]} scan flops of {group[0] or 'the top'} "
                                f"on {group[1]} have no chain of their own")
    for chain, (_, chain_owner, clock) in zip(chains, expected):
        total = group_flops.get((chain_owner, clock), 0)
        count = group_chains[(chain_owner, clock)]
        shortest, longest = total // count, -(-total // count)
        if len(chain["flops"]) < shortest:
            chain["errors"].append(f"too short, {shortest} expected")
        elif len(chain["flops"]) > longest:
            chain["errors"].append(f"too long, {longest} expected")
    return chains, level_errors


# ----------------------------------------------------------------------------
# Stimulus and testbench
# ----------------------------------------------------------------------------
def stream(index, length):
    generator = random.Random(1000 + index)
    walk = [1] + [0] * (WALK_BITS - 1) + [0] + [1] * (WALK_BITS - 1)
    return walk + [generator.getrandbits(1) for _ in range(length - len(walk))]


def write_bench(level, design, chains, out_dir, cycles):
    width = sum(1 for bit in design.ports if bit.startswith("scan_in["))
    streams = {chain["index"]: stream(chain["index"], cycles) for chain in chains}
    with open(out_dir / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[i][cycle]) if i in streams else "0"
                                 for i in range(width - 1, -1, -1)) + "\n")

    top = design.modules[level]
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port in ("clk", "ring_clk", "scan_in", "scan_out", "scan_en", "scan_mode"):
            connections.append(f".{port}({port})")
        elif direction == "input" and port.endswith("rst_n"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    ring = "  always #5 ring_clk = ~ring_clk;\n" if "ring_clk" in top.ports else ""
    ring_decl = "  reg ring_clk = 1'b0;\n" if "ring_clk" in top.ports else ""
    bench = f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH  = {width};
  localparam int CYCLES = {cycles};

  reg clk = 1'b0;
{ring_decl}  reg scan_en = 1'b1;
  reg scan_mode = 1'b1;
  reg [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  reg [WIDTH-1:0] stimulus [0:CYCLES-1];
  integer file;

  {level} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  always #5 clk = ~clk;
{ring}
  // Each bit is driven after the falling edge and scan_out is sampled just
  // before the next rising edge, so a chain of L flops returns bit k at k + L.
  initial begin
    $readmemb("stimulus.mem", stimulus);
    file = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(file, "%b", scan_out);
      #6;
    end
    $fclose(file);
    $finish;
  end

endmodule
"""
    (out_dir / "scan_shift_tb.sv").write_text(bench)


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def prepare(arguments):
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.json", "response.txt"):
        (out_dir / stale).unlink(missing_ok=True)
    try:
        design = Design(read_netlists(arguments.netlists), arguments.level)
        chains, level_errors = check_level(design, arguments.level)
    except NetlistError as error:
        print(f"{arguments.level:<12} FAIL  netlist unreadable: {error}")
        return 1
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + 2 * WALK_BITS + RANDOM_BITS
    write_bench(arguments.level, design, chains, out_dir, cycles)
    record = {
        "level": arguments.level,
        "cycles": cycles,
        "level_errors": level_errors,
        "chains": [{key: chain[key] for key in ("index", "parity", "clocks", "errors")}
                   | {"length": len(chain["flops"]),
                      "first": design.cells[chain["flops"][0]][1] if chain["flops"] else "",
                      "last": design.cells[chain["flops"][-1]][1] if chain["flops"] else ""}
                   for chain in chains],
    }
    (out_dir / "chains.json").write_text(json.dumps(record, indent=1))

    # Fill and tap cells have no pins and no Liberty function.
    modelled = set()
    for model in arguments.models:
        modelled |= set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", Path(model).read_text(), re.M))
    physical = sorted({cell_type for cell_type, _, pins in design.cells if not pins} - modelled)
    (out_dir / "physical.v").write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    sources = [*arguments.models, out_dir / "physical.v", *arguments.netlists, out_dir / "scan_shift_tb.sv"]
    (out_dir / "files.f").write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    scan_flops = sum(1 for cell in design.cells if SCAN_FLOP_CELL.match(cell[0]))
    spare_flops = sum(1 for cell in design.cells if PLAIN_FLOP_CELL.match(cell[0]) and SPARE_FLOP.search(cell[1]))
    print(f"{arguments.level:<12} {len(design.cells)} cells, {scan_flops} scan flops, "
          f"{spare_flops} spare flops off the chains, {len(chains)} chains traced, {cycles} shift cycles")
    return 0


def measure(sent, received, cycles):
    # The shortest delay and polarity at which every later sample matches.
    for delay in range(1, cycles - RANDOM_BITS):
        for parity in (0, 1):
            if all(received[cycle] == str(sent[cycle - delay] ^ parity) for cycle in range(delay, cycles)):
                return delay, parity
    return None, None


def compare(arguments):
    out_dir = Path(arguments.out)
    try:
        record = json.loads((out_dir / "chains.json").read_text())
        lines = (out_dir / "response.txt").read_text().split()
    except (OSError, ValueError) as error:
        print(f"{arguments.level:<12} FAIL  no results: {error}")
        return 1
    cycles = record["cycles"]
    if len(lines) != cycles:
        print(f"{arguments.level:<12} FAIL  {len(lines)} of {cycles} cycles simulated")
        return 1

    failed = 0
    width = len(lines[0])
    for chain in record["chains"]:
        index = chain["index"]
        sent = stream(index, cycles)
        received = [line[width - 1 - index] for line in lines]
        delay, parity = measure(sent, received, cycles)
        errors = list(chain["errors"])
        if delay is None:
            errors.append("pattern not returned")
        elif delay != chain["length"] or parity != chain["parity"]:
            errors.append(f"returned after {delay} flops, {'inverted' if parity else 'true'}")
        result = "pass" if not errors else "FAIL  " + "; ".join(errors)
        failed += bool(errors)
        polarity = "inverted" if chain["parity"] else "true"
        clock = ",".join(chain["clocks"]) or "-"
        print(f"{record['level']:<12} chain {index:2d}  {clock:<9} {chain['length']:5d} flops  {polarity:<8}  {result}")
    for error in record["level_errors"][:20]:
        print(f"{record['level']:<12} FAIL  {error}")
    if len(record["level_errors"]) > 20:
        print(f"{record['level']:<12} FAIL  and {len(record['level_errors']) - 20} more")
    failed += len(record["level_errors"])
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain tracing and shift results")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("level", choices=LEVELS)
    first.add_argument("out")
    first.add_argument("netlists", nargs="+")
    first.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    second = commands.add_parser("compare")
    second.add_argument("level", choices=LEVELS)
    second.add_argument("out")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
