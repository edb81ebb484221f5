#!/usr/bin/env python3
import argparse
import fnmatch
import json
import random
import re
import sys
from collections import defaultdict

KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
BEHAVIOUR = {"always", "initial", "if", "else", "begin", "end", "case", "endcase", "for", "while", "parameter",
             "localparam", "function", "endfunction", "task", "endtask", "integer", "genvar", "generate",
             "endgenerate", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(text):
    print(f"FAIL scan_shift: {text}")
    sys.exit(1)


# NETLIST READING

def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # in order
        self.direction = {}          # port -> input, output, inout
        self.width = {}              # name -> (msb, lsb) for ports and buses
        self.instances = []          # (type, name, {pin: [bits]})
        self.aliases = []            # (bit, bit) from assign statements

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse_expression(module, tokens, position):
    """Bits of one expression, most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        size = int(token.split("'")[0])
        return [None] * size, position + 1
    if token == ")":
        return [], position
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            second = int(tokens[position + 3])
            step = -1 if first >= second else 1
            return [f"{name}[{i}]" for i in range(first, second + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def parse_files(paths):
    modules = {}
    for path in paths:
        tokens = tokens_of(path)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(name_of(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            # header: port names, or ANSI declarations
            depth = 0
            direction = None
            span = None
            while tokens[position] != ";":
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token in ("input", "output", "inout"):
                    direction, span = token, None
                elif token == "[" and depth == 1:
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 4
                elif depth == 1 and token not in KEYWORDS and token != "," and re.match(r"\\|[A-Za-z_]", token):
                    port = name_of(token)
                    module.ports.append(port)
                    if direction:
                        module.direction[port] = direction
                        if span:
                            module.width[port] = span
                position += 1
            position += 1
            # body statements
            while tokens[position] != "endmodule":
                if tokens[position] == "specify":
                    position = tokens.index("endspecify", position) + 1
                    continue
                start = position
                while tokens[position] not in (";", "endmodule"):
                    position += 1
                statement = tokens[start:position]
                if tokens[position] == ";":
                    position += 1
                if not statement:
                    continue
                head = statement[0]
                if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    rest = statement[1:]
                    span = None
                    if rest and rest[0] in ("wire", "reg"):
                        rest = rest[1:]
                    if rest and rest[0] == "[":
                        span = (int(rest[1]), int(rest[3]))
                        rest = rest[5:]
                    for token in rest:
                        if token == ",":
                            continue
                        name = name_of(token)
                        if span:
                            module.width[name] = span
                        if head in ("input", "output", "inout"):
                            module.direction[name] = head
                elif head == "assign":
                    equals = statement.index("=")
                    if any(not re.match(r"[\\\w{}\[\]:,']", token) for token in statement[equals + 1:]):
                        continue
                    left, _ = parse_expression(module, statement, 1)
                    right, _ = parse_expression(module, statement, equals + 1)
                    module.aliases += [(a, b) for a, b in zip(left, right) if a and b]
                elif head in BEHAVIOUR:
                    continue
                elif len(statement) > 2 and statement[2] == "(" or len(statement) > 1 and statement[1] == "#":
                    if statement[1] == "#":
                        continue
                    pins = {}
                    at = 3
                    while at < len(statement) and statement[at] != ")":
                        if statement[at] == ".":
                            pin = name_of(statement[at + 1])
                            bits, at = parse_expression(module, statement, at + 3)
                            pins[pin] = bits
                            at += 1
                        else:
                            at += 1
                    module.instances.append((name_of(statement[0]), name_of(statement[1]), pins))
            position += 1
    return modules


# FLAT GRAPH

class Graph:
    def __init__(self):
        self.parent = {}
        self.loads = defaultdict(list)   # net -> [(instance, pin)]
        self.cells = {}                  # instance -> (type, {pin: net}, {pin: direction})
        self.scopes = {}                 # instance -> instance names from the top down

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def flatten(modules, top):
    graph = Graph()
    leaves = []

    def walk(module, prefix, scope):
        for a, b in module.aliases:
            graph.join(prefix + a, prefix + b)
        for kind, name, pins in module.instances:
            if kind not in modules:
                fail(f"no model for {kind} ({prefix}{name})")
            child = modules[kind]
            path = f"{prefix}{name}"
            connections = {}
            for pin, bits in pins.items():
                if pin not in child.direction:
                    fail(f"{kind} has no port {pin} ({path})")
                pin_bits = child.bits(pin)
                if len(pin_bits) != len(bits):
                    fail(f"{path}.{pin}: {len(bits)} bits on a port of {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit is not None:
                        connections[pin_bit] = (prefix + bit, child.direction[pin])
            if child.instances:
                for pin_bit, (net, _) in connections.items():
                    graph.join(f"{path}/{pin_bit}", net)
                walk(child, f"{path}/", scope + [name])
            else:
                leaves.append((path, kind, connections))
                graph.scopes[path] = scope + [name]

    walk(modules[top], "", [])
    for path, kind, connections in leaves:
        nets = {pin: graph.find(net) for pin, (net, _) in connections.items()}
        directions = {pin: direction for pin, (_, direction) in connections.items()}
        graph.cells[path] = (kind, nets, directions)
        for pin, net in nets.items():
            if directions[pin] in ("input", "inout"):
                graph.loads[net].append((path, pin))
    return graph


# CHAIN TRACING
# A chain element is a scan flop entered at SCD (one bit of length) or a latch entered at D (none).
# Between elements the path may pass buffers, muxes and pads, which are searched level by level.

def is_scan_flop(kind, nets):
    return "SCD" in nets and "Q" in nets


def is_latch(kind, nets):
    return "GATE_N" in nets or "GATE" in nets and "D" in nets and "CLK" not in nets and "GCLK" not in nets


def next_element(graph, net, target, depth_limit):
    frontier = {net}
    seen = {net}
    for _ in range(depth_limit):
        found = set()
        following = set()
        for current in frontier:
            if current == target:
                found.add(("out", None, current))
            for instance, pin in graph.loads[current]:
                kind, nets, directions = graph.cells[instance]
                if is_scan_flop(kind, nets):
                    if pin == "SCD":
                        found.add(("flop", instance, nets["Q"]))
                elif is_latch(kind, nets):
                    if pin == "D":
                        found.add(("latch", instance, nets["Q"]))
                elif "GCLK" not in nets:
                    for out_pin, out_net in nets.items():
                        if directions[out_pin] in ("output", "inout") and out_pin != pin and out_net not in seen:
                            seen.add(out_net)
                            following.add(out_net)
        if found:
            return sorted(found)
        frontier = following
    return []


def is_register(nets):
    return any("CLK" in pin or pin.startswith("GATE") for pin in nets)


# Placement's repair can put a few buffers and inverter pairs between one element of a chain and the
# next, and more lie between a chain's last chip flop and the partition's first, so the search goes 16
# cells deep. The shift through the chains then shows that every traced chain works.
def trace(graph, start, target, depth_limit=16, step_limit=100000):
    net = graph.find(start)
    target = graph.find(target)
    flops = 0
    latches = 0
    visited = set()
    for _ in range(step_limit):
        found = next_element(graph, net, target, depth_limit)
        if not found:
            return None, f"broken after {flops} flops at net {net}"
        if len(found) > 1:
            return None, f"branches after {flops} flops at net {net}: " + ", ".join(item[1] or "out" for item in found[:3])
        kind, instance, net = found[0]
        if kind == "out":
            return (flops, latches, visited), None
        if instance in visited:
            return None, f"loops back at {instance}"
        visited.add(instance)
        if kind == "flop":
            flops += 1
        else:
            latches += 1
    return None, "too long"


# UNKNOWN SOURCES
# A flop on no chain keeps whatever state it starts with until its own inputs settle, so the pins that
# its output reaches through logic, other than those of such flops, are watched during the shift and must
# never be unknown.

def fan_out(graph, net):
    """The register pins that a net reaches through logic alone, as (instance, pin)."""
    frontier = [net]
    seen = {net}
    pins = []
    while frontier:
        current = frontier.pop()
        for instance, pin in graph.loads[current]:
            kind, nets, directions = graph.cells[instance]
            if is_register(nets):
                pins.append((instance, pin))
                continue
            for out_pin, out_net in nets.items():
                if directions[out_pin] in ("output", "inout") and out_pin != pin and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)
    return sorted(pins)


def unknown_sources(arguments, graph, chained):
    sources = []
    for instance in sorted(graph.cells):
        kind, nets, _ = graph.cells[instance]
        if not fnmatch.fnmatchcase(instance, arguments.unknown_sources) or "Q" not in nets or "CLK" not in nets:
            continue
        if instance in chained or not graph.loads[nets["Q"]]:
            continue
        sources.append(instance)
    if arguments.expect_sources is not None and len(sources) != arguments.expect_sources:
        fail(f"{len(sources)} flops on no chain drive logic and match {arguments.unknown_sources} "
             f"({', '.join(sources) or 'none'}), not {arguments.expect_sources}")
    guards = []
    for source in sources:
        kind, nets, _ = graph.cells[source]
        reached = fan_out(graph, nets["Q"])
        if not reached:
            fail(f"{source}/Q reaches no register")
        counts = defaultdict(int)
        for _, pin in reached:
            counts[pin] += 1
        print(f"unknown source {source}: on no chain, Q reaches {len(reached)} pins of "
              f"{len({instance for instance, _ in reached})} registers "
              f"({', '.join(f'{count} {pin}' for pin, count in sorted(counts.items()))})")
        guards += [item for item in reached if item not in guards]

    # A pin of another source is that source's own input. Its unknown state is watched as a source, and
    # what it reaches is guarded in turn.
    guards = [item for item in guards if item[0] not in sources]
    return sources, guards


def reference(graph, instance, pin=None):
    """A hierarchical name in the bench for an instance of the netlist, or one of its pins."""
    parts = ["dut"]
    for name in graph.scopes[instance]:
        parts.append(name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} ")
    return ".".join(parts + ([pin] if pin else []))


# BENCH

def write_bench(arguments, modules, chains, cycles, graph=None, sources=(), guards=()):
    top = modules[arguments.top]
    holds = dict(item.split("=") for item in arguments.hold)
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        bits = top.bits(port)
        if direction == "inout":
            continue
        if direction == "output":
            connections.append(f"    .{port}({port})")
            continue
        values = []
        for bit in bits:
            if bit == arguments.clock:
                values.append("clock")
            elif bit in chains:
                values.append(f"scan_in[{chains.index(bit)}]")
            else:
                values.append("1'b1" if holds.get(bit) == "1" else "1'b0")
        connections.append(f"    .{port}({{{', '.join(values)}}})")
    outputs = []
    for port in top.ports:
        if top.direction.get(port) == "output":
            width = top.width.get(port)
            outputs.append(f"  wire {f'[{width[0]}:{width[1]}] ' if width else ''}{port};")
    half = arguments.period / 2
    quarter = arguments.period / 4
    scan_out = ", ".join(reversed(arguments.scan_out_bits))
    watch = []
    watch_sample = []
    if sources:
        source_bits = ",\n    ".join(reference(graph, source, "Q") for source in sources)
        guard_bits = ",\n    ".join(reference(graph, instance, pin) for instance, pin in guards)
        watch = [
            "",
            "  // UNKNOWN SOURCES",
            "  // Their fan-out is watched wherever it changes from the first sample on.",
            f"  wire [{len(sources) - 1}:0] sources = {{\n    {source_bits}}};",
            f"  wire [{len(guards) - 1}:0] guarded = {{\n    {guard_bits}}};",
            "  reg watching = 1'b0;",
            "",
            "  always @(guarded)",
            "    if (watching && (^guarded) === 1'bx)",
            "      $display(\"UNKNOWN %0t %b\", $time, guarded);",
        ]
        watch_sample = [
            "      watching = 1'b1;",
            "      $display(\"WATCH %0d %b %b\", cycle, sources, guarded);",
        ]
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        f"  reg [{len(chains) - 1}:0] scan_in = 0;",
        f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        *outputs,
        "",
        f"  {arguments.top} dut (",
        ",\n".join(connections),
        "  );",
        *watch,
        "",
        f"  always #{half} clock = ~clock;",
        "",
        "  // Inputs change and outputs are read in the low phase, a quarter period after the falling edge.",
        "  initial begin",
        f"    $readmemb(\"{arguments.out}/pattern.mem\", pattern);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{quarter};",
        f"      $display(\"SHIFT %0d %b\", cycle, {{{scan_out}}});",
        *watch_sample,
        "      scan_in = pattern[cycle];",
        f"      #{arguments.period - quarter};",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    open(f"{arguments.out}/scan_shift_tb.v", "w").write("\n".join(lines) + "\n")


def prepare(arguments):
    modules = parse_files(arguments.models + arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top}")
    graph = flatten(modules, arguments.top)
    lengths = []
    chained = set()
    for chain, (start, end) in enumerate(zip(arguments.scan_in_bits, arguments.scan_out_bits)):
        counts, problem = trace(graph, start, end)
        if problem:
            fail(f"chain {chain} from {start}: {problem}")
        lengths.append(counts[0])
        chained |= counts[2]
        print(f"chain {chain}: {start} to {end}, {counts[0]} flops, {counts[1]} lockup latches")
    sources, guards = unknown_sources(arguments, graph, chained) if arguments.unknown_sources else ([], [])
    cycles = 2 * max(lengths) + arguments.extra
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in lengths] for _ in range(cycles)]
    with open(f"{arguments.out}/pattern.mem", "w") as stream:
        for row in pattern:
            stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
    json.dump({"lengths": lengths, "pattern": pattern, "sources": sources,
               "guards": [f"{instance}/{pin}" for instance, pin in guards]},
              open(f"{arguments.out}/chains.json", "w"))
    write_bench(arguments, modules, arguments.scan_in_bits, cycles, graph, sources, guards)


def judge(arguments):
    try:
        expected = json.load(open(f"{arguments.out}/chains.json"))
        log = open(arguments.log).read()
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    lengths, pattern = expected["lengths"], expected["pattern"]
    samples = {}
    for cycle, bits in re.findall(r"^SHIFT (\d+) ([01xXzZ]+)$", log, re.M):
        samples[int(cycle)] = bits[::-1].lower()
    if len(samples) != len(pattern):
        fail(f"the simulation gave {len(samples)} of {len(pattern)} cycles")
    failures = 0
    for chain, length in enumerate(lengths):
        column = [samples[cycle][chain] for cycle in range(len(pattern))]
        known = [cycle for cycle, bit in enumerate(column) if bit in "01"]
        if not known:
            print(f"FAIL scan_shift chain {chain}: no bit came out in {len(pattern)} cycles (length {length})")
            failures += 1
            continue
        delay = known[0]
        wrong = [cycle for cycle in range(delay, len(pattern)) if column[cycle] != str(pattern[cycle - delay][chain])]
        ok = delay == length and not wrong
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} scan_shift chain {chain}: came out after {delay} cycles, length {length}, "
              f"{len(pattern) - delay - len(wrong)} of {len(pattern) - delay} bits right")
    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    balanced = spread <= arguments.balance
    failures += not balanced
    print(f"{'PASS' if balanced else 'FAIL'} scan_shift balance: {min(lengths)} to {max(lengths)} flops, "
          f"{100 * spread:.1f}% apart (limit {100 * arguments.balance:g}%)")
    if expected.get("sources"):
        failures += judge_sources(expected, log, len(pattern))
    sys.exit(1 if failures else 0)


def judge_sources(expected, log, cycles):
    """The number of failed verdicts on the unknown sources and their fan-out."""
    sources, guards = expected["sources"], expected["guards"]
    watched = {}
    for cycle, source_bits, guard_bits in re.findall(r"^WATCH (\d+) ([01xXzZ]+) ([01xXzZ]+)$", log, re.M):
        watched[int(cycle)] = (source_bits.lower(), guard_bits.lower())
    if len(watched) != cycles or any(len(s) != len(sources) or len(g) != len(guards) for s, g in watched.values()):
        print(f"FAIL scan_shift unknown sources: the simulation watched {len(watched)} of {cycles} cycles")
        return 1
    failures = 0

    # Each source must start unknown, or the run shows nothing of what its unknown state reaches.
    for index, source in enumerate(sources):
        unknown = [cycle for cycle in range(cycles) if watched[cycle][0][index] not in "01"]
        if 0 not in unknown:
            print(f"FAIL scan_shift unknown source {source}: Q known from the first cycle, so the run cannot show "
                  f"that its unknown state stays out of its fan-out")
            failures += 1
        else:
            known = next((cycle for cycle in range(cycles) if cycle not in unknown), None)
            print(f"scan_shift unknown source {source}: Q unknown in {len(unknown)} of {cycles} cycles, "
                  f"{'first known in cycle ' + str(known) if known is not None else 'never known'}")

    sampled = [cycle for cycle in range(cycles) if set(watched[cycle][1]) - set("01")]
    events = re.findall(r"^UNKNOWN (\d+) ([01xXzZ]+)$", log, re.M)
    if sampled or events:
        bits = watched[sampled[0]][1] if sampled else events[0][1].lower()
        names = [guards[index] for index, bit in enumerate(bits) if bit not in "01"]
        where = f"cycle {sampled[0]}" if sampled else f"time {events[0][0]}"
        print(f"FAIL scan_shift unknown sources: {len(names)} pins of their fan-out unknown at {where} "
              f"({', '.join(names[:4])}{', ...' if len(names) > 4 else ''}), in {len(sampled)} sampled cycles "
              f"and {len(events)} changes")
        failures += 1
    elif not failures:
        print(f"PASS scan_shift unknown sources: {', '.join(sources)} unknown from the start, "
              f"and none of the {len(guards)} pins of their fan-out unknown in {cycles} cycles")
    return failures


def bits_of(text, count):
    return [text.format(i=i) for i in range(count)]


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["prepare", "judge"])
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", nargs="+", default=[])
parser.add_argument("--models", nargs="+", default=[])
parser.add_argument("--clock", default="CLK")
parser.add_argument("--scan-in", required=True, help="port bit with {i}")
parser.add_argument("--scan-out", required=True, help="port bit with {i}")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE, other inputs are held at 0")
parser.add_argument("--period", type=float, default=40.0)
parser.add_argument("--extra", type=int, default=16, help="cycles beyond twice the longest chain")
parser.add_argument("--balance", type=float, default=0.10)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--unknown-sources", help="flops on no chain whose fan-out must stay known, as a pattern of names")
parser.add_argument("--expect-sources", type=int, help="how many flops the pattern must find")
parser.add_argument("--out", required=True)
parser.add_argument("--log")
arguments = parser.parse_args()
arguments.scan_in_bits = bits_of(arguments.scan_in, arguments.chains)
arguments.scan_out_bits = bits_of(arguments.scan_out, arguments.chains)

if arguments.step == "prepare":
    prepare(arguments)
else:
    judge(arguments)
