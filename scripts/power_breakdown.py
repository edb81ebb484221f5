#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

CLASSES = ("clock", "sequential", "combinational", "macro", "pad")
KINDS = ("internal", "switching", "leakage")
CLASS_TOLERANCE = 0.005
TOP_UNITS = 15
DOMAINS = ("CLK", "TS_CLK", "SCLK", "RES_CLK_DIV")

FAILURES = []


def fail(message):
    FAILURES.append(message)
    print("FAIL power_breakdown: " + message)


def stop(message):
    fail(message)
    sys.exit(1)


# LIBERTY

class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.direction = {}
        self.clock_pins = set()
        self.functions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.pad = False

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction in ("output", "inout")]

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def is_buffer(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'", "(!" + inputs[0] + ")")

    def is_mux(self):
        return {"A0", "A1", "S"} <= set(self.inputs()) and len(self.outputs()) == 1


LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{'
    r'|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|(\})')


def read_liberty(path, cells, macro):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        stop(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    pins = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value, close = match.groups()
        if close:
            if stack:
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus"):
                    pins.pop()
            continue
        if group:
            stack.append(group)
            if group == "cell":
                cell = Cell(argument.strip().strip('"'), macro)
                cells[cell.name] = cell
            elif group in ("pin", "bus"):
                # A pin of a bus is named with its bit and takes the bus's direction.
                pins.append(argument.strip().strip('"').split("[")[0] if cell is not None else None)
            elif group == "ff" and cell is not None:
                cell.flop = True
            elif group == "latch" and cell is not None:
                cell.latch = True
            continue
        value = value.strip().strip('"').strip()
        if cell is None or (pins and pins[-1] is None):
            continue
        if attribute == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif attribute == "pad_cell" and value == "true":
            cell.pad = True
        elif pins and attribute == "direction":
            cell.direction.setdefault(pins[-1], value)
        elif pins and attribute == "clock" and value == "true":
            cell.clock_pins.add(pins[-1])
        elif pins and attribute == "function":
            cell.functions.setdefault(pins[-1], value)


# NETLIST

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET_NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+")
NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cell_of = {}
        self.pins = {}
        self.ports = set()
        try:
            text = open(path).read()
        except OSError as error:
            stop(f"cannot read netlist {path}: {error}")
        module = re.search(r"^\s*module\s+(\S+)", text, re.M)
        self.module = module.group(1) if module else None
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in ("input", "output", "inout"):
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", statement.split(None, 1)[1]):
                    if not name.startswith("\\") and name in ("wire", "input", "output", "inout"):
                        continue
                    self.ports.add(plain(name))
                continue
            if first in NETLIST_KEYWORDS or first.startswith("`") or statement.startswith("module"):
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                stop(f"{path}: cannot read the statement '{statement[:80]}'")
            cell, name, body = match.groups()
            name = plain(name)
            self.cell_of[name] = cell
            connections = {}
            for pin, net in CONNECTION.findall(body):
                nets = [plain(item) for item in NET_NAME.findall(net)]
                connections[pin] = [item for item in nets if "'" not in item]
            self.pins[name] = connections


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        missing = set()
        for instance, connections in netlist.pins.items():
            cell = cells.get(netlist.cell_of[instance])
            if cell is None:
                missing.add(netlist.cell_of[instance])
                continue
            for pin, nets in connections.items():
                direction = cell.direction.get(pin)
                for net in nets:
                    if direction in ("output", "inout"):
                        self.driver.setdefault(net, (instance, pin))
                    if direction in ("input", "inout"):
                        self.loads[net].append((instance, pin))
        if missing:
            stop(f"{netlist.path}: no Liberty for the cells {', '.join(sorted(missing))}")

    def cell(self, instance):
        return self.cells[self.netlist.cell_of[instance]]

    def nets(self, instance, pin):
        return self.netlist.pins[instance].get(pin, [])


# SIGN-OFF POWER RUN

class PowerRun:
    def __init__(self, folder):
        self.folder = folder
        report_path = os.path.join(folder, "report.json")
        try:
            report = json.load(open(report_path))
        except (OSError, ValueError) as error:
            stop(f"cannot read {report_path}: {error}")
        self.figures = report.get("figures", {})
        wanted = ["power_mw", "workload_ns"] + [name + "_power_mw" for name in CLASSES + KINDS]
        absent = [name for name in wanted if name not in self.figures]
        if absent:
            stop(f"{report_path} has no figure {', '.join(absent)}")
        self.rows = {}
        table = os.path.join(folder, "power", "instances.tsv")
        try:
            lines = open(table).read().splitlines()
        except OSError as error:
            stop(f"cannot read {table}: {error}")
        if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            stop(f"{table}: unexpected header")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                stop(f"{table}:{number}: cannot read '{line[:80]}'")
            self.rows[fields[0]] = (fields[1], values[0], values[1], values[2], values[3])
        groups = os.path.join(folder, "power", "clocks.log")
        self.groups = collections.defaultdict(set)
        try:
            for line in open(groups):
                words = line.split()
                if len(words) == 3 and words[0] == "GROUP":
                    self.groups[words[1]].add(words[2])
        except OSError as error:
            stop(f"cannot read {groups}: {error}")
        if not self.groups["sequential"] or not self.groups["clock"]:
            stop(f"{groups} names no sequential or clock cell")
        self.activity_clocks = {}
        activity_log = os.path.join(folder, "activity", "run.log")
        if os.path.exists(activity_log):
            for line in open(activity_log):
                words = line.split()
                if len(words) == 5 and words[:2] == ["SIGNOFF", "clock"]:
                    self.activity_clocks[words[2]] = (float(words[3]), int(words[4]))

    def total(self):
        return sum(row[4] for row in self.rows.values())


def signoff_class(run, instance, cell):
    """The class that sign-off gives a cell: pads and macros by kind, then its clock and register groups."""
    if cell.pad:
        return "pad"
    if cell.macro:
        return "macro"
    if instance in run.groups["clock"]:
        return "clock"
    if instance in run.groups["sequential"]:
        return "sequential"
    return "combinational"


# UNITS
# Units are found from the names that synthesis kept. Flops keep their register's path, generated blocks
# keep their label and cells of the chip's own RTL wrappers keep their instance path.

CHIP_UNITS = [
    ("u_core/u_result_port/divider", "clock and reset logic"),
    ("u_core/u_result_port/u_clock_buffer/", "clock and reset logic"),
    ("u_core/u_clk_reset_sync/", "clock and reset logic"),
    ("u_core/u_ts_reset_sync/", "clock and reset logic"),
    ("u_core/u_ts_clock_mux/", "clock and reset logic"),
    ("u_core/u_spi_clock_mux/", "clock and reset logic"),
    ("scan_lockup_", "clock and reset logic"),
    ("scan_gate_", "clock and reset logic"),
    ("u_core/u_reg_file/", "register file"),
    ("u_core/u_spi_slave/", "SPI slave"),
    ("u_core/u_ts_capture/", "timestamp capture"),
    ("u_core/u_ts_fifo/", "timestamp FIFO"),
    ("u_core/u_ingest/", "ingest"),
    ("u_core/u_bg_estimator/", "background estimator"),
    ("u_core/u_engine/u_phase_gen/", "phase generator"),
    ("u_core/u_engine/u_sequencer/", "sequencer"),
    ("u_core/u_engine/u_peak_finder/", "peak finder"),
    ("u_core/u_engine/u_refine/", "refinement"),
    ("u_core/u_engine/u_drain/", "drain"),
    ("u_core/u_result_port/", "result port"),
    ("u_core/u_engine/u_table_loader/", "table loader and weight arbiter"),
    ("u_core/u_engine/u_weight_arbiter/", "table loader and weight arbiter"),
    ("u_core/u_engine/ts_bank[", "SRAM"),
    ("u_core/u_engine/score_bank[", "SRAM"),
    ("u_core/u_engine/u_weight/", "SRAM"),
    ("u_core/u_engine/", "engine registers"),
    ("u_core/", "core, other"),
    ("spare_", "spare cells"),
    ("u_ptmon", "monitor (black box)"),
    ("u_lanes", "partition instance"),
]

LANES_UNITS = [
    ("lane[", "lanes"),
    ("entry[", "weight tables"),
    ("table_active", "weight tables"),
    ("s3_", "broadcast pipeline (S3 to S6)"),
    ("s4_", "broadcast pipeline (S3 to S6)"),
    ("s5_", "broadcast pipeline (S3 to S6)"),
    ("s6_", "broadcast pipeline (S3 to S6)"),
    ("u_metal_bit", "revision ties"),
    ("spare_", "spare cells"),
]

PAD_GROUPS = [
    (r"RES_CLK$|RES_D_\d+$|RES_VLD$", "RES outputs"),
    (r"TS_CLK$|TS_D_\d+$|TS_VLD$", "TS inputs"),
    (r"CLK$", "CLK"),
    (r"SCLK$|SPI_\w+$", "SPI"),
    (r"RST_N$|TEST_MODE$|SCAN_EN$|IRQ$", "control"),
    (r"MON_[AB]$", "monitor"),
    (r"(io)?v(dd|ss)_\w+$", "supply"),
]

FILL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna|Filler|Corner)")
FLATTENED = re.compile(r"^(_\d+_|rebuffer\d+|fanout\d+|hold\d+|load_slew\d+|input\d+|output\d+|split\d+|wire\d+|max_length\d+"
                       r"|clkbuf_\S+|clkload\d+|clone\d+|remap\d+|place\d+|delay\d+|sclk_delay_\d+|res_clk_div_leaf_\d+)$")
LANE = re.compile(r"^lane\[(\d+)\]\.u_lane/")
SRAM_NAME = re.compile(r"^u_core/u_engine/((?:ts_bank|score_bank)\[\d+\]|u_weight)")

UNASSIGNED = "combinational, flattened (unassigned)"
CLOCK_TREE = "clock tree"


def named_unit(level, instance, cell):
    if FILL_CELLS.match(cell.name):
        return "fill, tap and antenna cells"
    if cell.pad or cell.name.startswith("bondpad"):
        port = re.sub(r"^(IO_BOND_)?u_pad_", "", instance)
        for pattern, group in PAD_GROUPS:
            if re.match(pattern, port, re.I):
                return "pads: " + group
        return "pads: other"
    table = CHIP_UNITS if level == "chip" else LANES_UNITS
    for prefix, unit in table:
        if instance.startswith(prefix):
            if unit == "SRAM":
                sram = SRAM_NAME.match(instance)
                return "SRAM " + (sram.group(1) if sram else instance)
            return unit
    return None


# CLOCK NETWORK

class ClockNetwork:
    """Each sink's clock traced back through buffers, inverters, clock gates and clock muxes to its root."""

    def __init__(self, graph):
        self.graph = graph
        self.cells = set()
        self.memo = {}
        self.sinks = {}
        for instance, cell_name in graph.netlist.cell_of.items():
            cell = graph.cells[cell_name]
            if cell.clock_gate:
                continue
            for pin in cell.clock_pins:
                for net in graph.nets(instance, pin):
                    self.sinks[instance, pin] = self.trace(net)
        self.spread()

    def trace(self, net):
        # roots and clock gates of a net's clock
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = (frozenset(["loop"]), frozenset())  # until the trace returns
        driver = self.graph.driver.get(net)
        if driver is None:
            port = net.split("[")[0] in self.graph.netlist.ports
            result = (frozenset([("port " if port else "undriven ") + net]), frozenset())
        else:
            instance, pin = driver
            cell = self.graph.cell(instance)
            if cell.pad:
                result = (frozenset(["pad " + instance]), frozenset())
            elif cell.flop or cell.latch or cell.macro:
                result = (frozenset([instance]), frozenset())
            elif cell.name.startswith("sg13g2_tie"):
                result = (frozenset(["tied"]), frozenset())
            elif cell.clock_gate:
                self.cells.add(instance)
                roots, gates = self.through(instance, [pin for pin in cell.clock_pins])
                result = (roots, gates | {instance})
            elif cell.is_buffer():
                self.cells.add(instance)
                result = self.through(instance, cell.inputs())
            elif cell.is_mux():
                self.cells.add(instance)
                result = self.through(instance, ["A0", "A1"])
            else:
                self.cells.add(instance)
                result = (frozenset(["logic " + instance]), frozenset())
        self.memo[net] = result
        return result

    def through(self, instance, pins):
        roots = set()
        gates = set()
        for pin in pins:
            for net in self.graph.nets(instance, pin):
                more_roots, more_gates = self.trace(net)
                roots |= more_roots
                gates |= more_gates
        return frozenset(roots), frozenset(gates)

    def spread(self):
        """Adds the buffers that carry a clock only to a port, such as the forwarded RES_CLK."""
        graph = self.graph
        frontier = list(self.cells)
        for roots, gates in list(self.sinks.values()):
            frontier.extend(root for root in roots if root in graph.netlist.cell_of and graph.cell(root).flop)
        frontier = list(set(frontier))
        seen = set(frontier)
        while frontier:
            instance = frontier.pop()
            cell = graph.cell(instance)
            for pin in cell.outputs():
                for net in graph.nets(instance, pin):
                    for load, load_pin in graph.loads.get(net, []):
                        load_cell = graph.cell(load)
                        if load in seen:
                            continue
                        carries = not load_cell.pad and (load_cell.is_buffer()
                                                         or (load_cell.is_mux() and load_pin in ("A0", "A1"))
                                                         or (load_cell.clock_gate and load_pin in load_cell.clock_pins))
                        if carries:
                            seen.add(load)
                            self.cells.add(load)
                            frontier.append(load)

    def roots_of(self, instance):
        roots = set()
        for pin in self.graph.cell(instance).outputs():
            for net in self.graph.nets(instance, pin):
                roots |= self.trace(net)[0]
        return roots

    def root_name(self, root):
        if root.startswith("pad "):
            return root[len("pad "):].replace("u_pad_", "")
        if root.startswith("port "):
            return root[len("port "):]
        if root in self.graph.netlist.cell_of and self.graph.cell(root).flop:
            return "divided by " + root
        return root


# ATTRIBUTION OF FLATTENED CELLS

class Attribution:
    """A flattened cell takes the unit of the nearest registers that it feeds; a buffer or inverter takes the
    unit of what drives it. Where that finds no single unit, the other direction is tried."""

    def __init__(self, graph, units, skip):
        self.graph = graph
        self.units = units
        self.skip = skip
        self.forward = {}
        self.backward = {}

    def endpoint(self, instance):
        cell = self.graph.cell(instance)
        return cell.flop or cell.latch or cell.macro or cell.pad

    def endpoint_unit(self, instance):
        unit = self.units.get(instance)
        if unit is None or unit == UNASSIGNED or unit.startswith("pads") or unit == "partition instance":
            return None
        if unit.startswith("SRAM "):
            return "engine registers"
        return unit

    def nearest(self, instance, direction):
        memo = self.forward if direction == "forward" else self.backward
        if instance in memo:
            return memo[instance]
        memo[instance] = {}
        cell = self.graph.cell(instance)
        found = {}
        if direction == "forward":
            neighbours = [load for pin in cell.outputs() for net in self.graph.nets(instance, pin)
                          for load, _ in self.graph.loads.get(net, [])]
        else:
            neighbours = []
            for pin in cell.inputs():
                for net in self.graph.nets(instance, pin):
                    if net in self.graph.driver:
                        neighbours.append(self.graph.driver[net][0])
        for neighbour in neighbours:
            if neighbour in self.skip:
                continue
            if self.endpoint(neighbour):
                unit = self.endpoint_unit(neighbour)
                if unit is not None:
                    found[unit] = min(found.get(unit, 99), 1)
                continue
            unit = self.units.get(neighbour)
            if unit not in (None, UNASSIGNED):
                found[unit] = min(found.get(unit, 99), 1)
                continue
            for unit, depth in self.nearest(neighbour, direction).items():
                found[unit] = min(found.get(unit, 99), depth + 1)
        memo[instance] = found
        return found

    def choose(self, instance):
        cell = self.graph.cell(instance)
        order = ("backward", "forward") if cell.is_buffer() else ("forward", "backward")
        for direction in order:
            found = self.nearest(instance, direction)
            if not found:
                continue
            closest = min(found.values())
            best = [unit for unit, depth in found.items() if depth == closest]
            if len(best) == 1:
                return best[0], direction
        return UNASSIGNED, "none"


# RTL REGISTERS

RTL_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "begin", "end", "if", "else",
                "case", "endcase", "for", "generate", "endgenerate", "genvar", "localparam", "parameter", "integer",
                "function", "endfunction", "default", "initial", "posedge", "negedge", "or"}


class RtlModule:
    def __init__(self, name):
        self.name = name
        self.registers = {}
        self.instances = {}
        self.connections = {}
        self.unknown = set()


def balanced(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    return text[start + 1:]


def always_body(text, start):
    depth = 0
    for match in re.finditer(r"\b(begin|end|case|endcase)\b|;", text[start:]):
        word = match.group(1)
        if word in ("begin", "case"):
            depth += 1
        elif word in ("end", "endcase"):
            depth -= 1
            if depth == 0:
                return text[start:start + match.end()]
        elif depth == 0:
            return text[start:start + match.end()]
    return text[start:]


def assignment_targets(statements, operator):
    """Names assigned with the operator at the start of a statement, so that a comparison is never taken."""
    targets = []
    pattern = r"(?<![<>=!])<=(?!=)" if operator == "<=" else r"(?<![<>=!])=(?!=)"
    for match in re.finditer(pattern, statements):
        position = match.start()
        while position > 0 and statements[position - 1].isspace():
            position -= 1
        while position > 0 and statements[position - 1] == "]":
            depth = 0
            while position > 0:
                position -= 1
                if statements[position] == "]":
                    depth += 1
                elif statements[position] == "[":
                    depth -= 1
                    if depth == 0:
                        break
            while position > 0 and statements[position - 1].isspace():
                position -= 1
        name = re.search(r"(\w+)$", statements[:position])
        if not name:
            continue
        before = statements[:name.start()].rstrip()
        if before == "" or before.endswith((";", ")", ":")) or re.search(r"\b(begin|else|end)$", before):
            targets.append(name.group(1))
    return targets


def read_rtl(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = RtlModule(match.group(1))
            body = match.group(2)
            for instance in re.finditer(r"^\s*(\w+)\s*(#\s*\()?", body, re.M):
                kind = instance.group(1)
                if kind in RTL_KEYWORDS:
                    continue
                position = instance.end()
                if instance.group(2):
                    position += len(balanced(body, position - 1)) + 1
                named = re.match(r"\s*(\w+)\s*\(", body[position:])
                if not named or named.group(1) in RTL_KEYWORDS:
                    continue
                name = named.group(1)
                module.instances[name] = kind
                ports = balanced(body, position + named.end() - 1)
                for port in re.finditer(r"\.(\w+)\s*\(", ports):
                    expression = re.sub(r"\s+", "", balanced(ports, port.end() - 1))
                    module.connections.setdefault(expression, (name, port.group(1)))
            declared = set()
            for declaration in re.finditer(r"\breg\b((?:\s*\[[^\]]*\])*)\s*([^;()]*?)(?:;|\)|,\s*(?:input|output)\b)", body):
                for name in re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*(?:,|$)", declaration.group(2)):
                    declared.add(name)
            combinational = set()
            for block in re.finditer(r"\balways\s*@\s*\(", body):
                events = balanced(body, block.end() - 1)
                edges = re.findall(r"\b(posedge|negedge)\s+(\w+(?:\s*\[[^\]]+\])?)", events)
                statements = always_body(body, block.end() + len(events) + 1)
                if not edges:
                    combinational |= set(assignment_targets(statements, "="))
                    continue
                edge, clock = edges[0]
                for target in assignment_targets(statements, "<="):
                    module.registers[target] = (edge, re.sub(r"\s+", "", clock))
            module.unknown = declared - set(module.registers) - combinational
            modules[module.name] = module
    return modules


# VCD ACTIVITY

DOMAIN_NAMES = {"res_clk_div": "RES_CLK_DIV"}


class Variable:
    def __init__(self, scope, name, code, width):
        self.scope = scope
        self.name = name
        self.code = code
        self.width = width
        self.base = name.split("[")[0]


class Register:
    def __init__(self, unit, name, variables, clock, edge):
        self.unit = unit
        self.name = name
        self.variables = variables
        self.width = sum(variable.width for variable in variables)
        self.clock = clock
        self.edge = edge
        self.cycles_changed = 0
        self.bit_changes = 0


def read_vcd_header(handle):
    scopes = []
    variables = []
    timescale = None
    pending = ""
    for raw in handle:
        line = raw.decode(errors="replace").strip()
        pending = (pending + " " + line).strip()
        if "$end" not in pending:
            continue
        words = pending.split()
        pending = ""
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            variables.append(Variable(tuple(scopes), words[4], words[3], int(words[2])))
        elif words[0] == "$timescale":
            timescale = "".join(words[1:-1])
        elif words[0] == "$enddefinitions":
            break
    units = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0, "1fs": 1e-6}
    if timescale not in units:
        stop(f"VCD timescale '{timescale}' is not one of {', '.join(sorted(units))}")
    return variables, units[timescale]


class Activity:
    """Counts, for every register of the RTL, the cycles of its clock in which its value changes. A gated clock
    counts the cycles of the clock that it gates, and a clock mux those of its functional input."""

    def __init__(self, path, modules, top, dut, unit_of):
        try:
            handle = open(path, "rb")
        except OSError as error:
            stop(f"cannot read VCD {path}: {error}")
        variables, self.nanoseconds = read_vcd_header(handle)
        self.by_scope = collections.defaultdict(dict)
        by_code = collections.defaultdict(list)
        for variable in variables:
            self.by_scope[variable.scope][variable.name] = variable
            by_code[variable.code].append(variable)
        self.dut = tuple(dut.split("."))
        if self.dut not in self.by_scope:
            stop(f"VCD {path} has no scope {dut}")

        # Module of every scope below the dut, and whether it is a generate block of its parent
        self.module_of = {self.dut: top}
        self.generate = set()
        every = {scope[:depth] for scope in self.by_scope for depth in range(1, len(scope) + 1)}
        for scope in sorted(every, key=len):
            parent = self.module_of.get(scope[:-1])
            if scope in self.module_of or parent not in modules:
                continue
            kind = modules[parent].instances.get(scope[-1])
            if kind is not None:
                self.module_of[scope] = kind
            else:
                self.module_of[scope] = parent
                self.generate.add(scope)

        # Clock roots
        follow = {}
        for scope, names in self.by_scope.items():
            kind = self.module_of.get(scope)
            if kind == "lrp_clock_gate" and {"gated_clk", "clk"} <= set(names):
                follow[names["gated_clk"].code] = names["clk"].code
            elif kind == "lrp_clock_mux" and {"clock_out", "clock0"} <= set(names):
                follow[names["clock_out"].code] = names["clock0"].code
            elif {"p2c", "pad"} <= set(names):
                follow[names["p2c"].code] = names["pad"].code

        def root_of(code):
            seen = set()
            while code in follow and code not in seen:
                seen.add(code)
                code = follow[code]
            return code

        def domain_name(code):
            for variable in by_code[code]:
                if variable.name in DOMAIN_NAMES:
                    return DOMAIN_NAMES[variable.name]
            for variable in by_code[code]:
                if variable.scope == self.dut[:-1]:
                    return variable.name
            variable = min(by_code[code], key=lambda item: len(item.scope))
            return ".".join(variable.scope[len(self.dut):] + (variable.name,))

        # Registers of each module, in its own scope or one of its generate blocks
        self.registers = []
        self.missing = []
        self.domains = {}
        found = set()
        for scope, kind in sorted(self.module_of.items()):
            module = modules.get(kind)
            if module is None:
                continue
            instance = scope
            while instance in self.generate:
                instance = instance[:-1]
            names = self.by_scope.get(scope, {})
            parts = collections.defaultdict(list)
            for variable in names.values():
                if variable.base in module.registers:
                    parts[variable.base].append(variable)
            for register, pieces in sorted(parts.items()):
                edge, clock = module.registers[register]
                clock_variable = self.clock_variable(clock, scope, instance, module)
                if clock_variable is None:
                    self.missing.append(f"{'.'.join(scope)}.{register} (its clock {clock} is not in the VCD)")
                    continue
                code = root_of(clock_variable.code)
                self.domains[code] = domain_name(code)
                name = self.netlist_name(scope) + register
                self.registers.append(Register(unit_of(name), name, pieces, code, edge))
                found.add((instance, register))
        for scope, kind in self.module_of.items():
            if scope in self.generate or kind not in modules:
                continue
            for register in modules[kind].registers:
                if (scope, register) not in found:
                    self.missing.append(f"{'.'.join(scope)}.{register}")
        if self.missing or not self.registers:
            for name in sorted(self.missing)[:20]:
                print(f"register not found in the VCD: {name}")
            stop(f"{len(self.missing)} of the RTL's registers are not in {path}")
        self.macros = []
        for scope, kind in self.module_of.items():
            module = modules.get(kind)
            names = self.by_scope.get(scope, {})
            if module and any(cell.startswith("RM_") for cell in module.instances.values()) \
                    and {"clk", "enable", "write"} <= set(names):
                name = self.netlist_name(scope).rstrip("/")
                self.macros.append([name, root_of(names["clk"].code), names["enable"].code, names["write"].code, 0, 0])
        self.count(handle)

    def netlist_name(self, scope):
        """The prefix that synthesis gives the cells of a scope: '/' after an instance, '.' after a generate block."""
        name = ""
        for depth in range(len(self.dut) + 1, len(scope) + 1):
            name += scope[depth - 1] + ("." if scope[:depth] in self.generate else "/")
        return name

    def clock_variable(self, clock, scope, instance, module):
        candidates = [scope]
        while candidates[-1] != instance:
            candidates.append(candidates[-1][:-1])
        for candidate in candidates:
            names = self.by_scope.get(candidate, {})
            if clock in names and names[clock].width == 1:
                return names[clock]
        # A register of the module that one of its generate blocks clocks from a gate of its own: every
        # such gate gates the same clock, so the first block's serves.
        for candidate in sorted(self.generate):
            if candidate[:len(instance)] == instance and clock in self.by_scope.get(candidate, {}):
                return self.by_scope[candidate][clock]
        # A bit of a vector: take the output of the instance that drives it, in the same block.
        if clock in module.connections:
            child, port = module.connections[clock]
            for candidate in candidates:
                names = self.by_scope.get(candidate + (child,), {})
                if port in names:
                    return names[port]
        return None

    def count(self, handle):
        watch = collections.defaultdict(list)
        for number, register in enumerate(self.registers):
            for variable in register.variables:
                watch[variable.code.encode()].append((number, variable))
        clock_codes = {code.encode(): code for code in self.domains}
        clock_codes.update({macro[1].encode(): macro[1] for macro in self.macros})
        sampled = {}
        for macro in self.macros:
            sampled[macro[2].encode()] = None
            sampled[macro[3].encode()] = None
        rising = collections.Counter()
        falling = collections.Counter()
        clock_value = {}
        value = {}
        mask = {}
        variable_cycle = {}
        register_cycle = [-1] * len(self.registers)
        unit_cycle = {}
        unit_cycles = collections.Counter()
        changes = []
        samples = []
        rose = set()
        time = 0

        def settle():
            for macro in self.macros:
                if macro[1] in rose and sampled[macro[2].encode()] == b"1":
                    macro[4] += 1
                    if sampled[macro[3].encode()] == b"1":
                        macro[5] += 1
            for code, text in samples:
                sampled[code] = text
            samples.clear()
            rose.clear()
            for number, variable, text in changes:
                register = self.registers[number]
                key = variable.code
                if any(letter in text for letter in b"xzXZ"):
                    value[key] = None
                    continue
                new = int(text, 2)
                old = value.get(key)
                value[key] = new
                if old is None or old == new:
                    continue
                cycle = rising[register.clock] if register.edge == "posedge" else falling[register.clock]
                if variable_cycle.get((number, key)) != cycle:
                    register.bit_changes += bin(mask.get((number, key), 0)).count("1")
                    mask[(number, key)] = 0
                    variable_cycle[(number, key)] = cycle
                mask[(number, key)] |= old ^ new
                if register_cycle[number] != cycle:
                    register_cycle[number] = cycle
                    register.cycles_changed += 1
                    unit = (register.unit, register.clock)
                    if unit_cycle.get(unit) != cycle:
                        unit_cycle[unit] = cycle
                        unit_cycles[unit] += 1
            changes.clear()

        for line in handle:
            first = line[:1]
            if first == b"#":
                settle()
                time = int(line[1:])
                continue
            if first in b"01xzXZ" and first:
                code = line[1:].strip()
                text = first
            elif first in (b"b", b"B"):
                parts = line[1:].split()
                if len(parts) != 2:
                    continue
                text, code = parts
            else:
                continue
            if code in clock_codes:
                name = clock_codes[code]
                old = clock_value.get(name)
                clock_value[name] = text
                if old == b"0" and text == b"1":
                    rising[name] += 1
                    rose.add(name)
                elif old == b"1" and text == b"0":
                    falling[name] += 1
            if code in sampled:
                samples.append((code, text))
            for number, variable in watch.get(code, ()):
                changes.append((number, variable, text))
        settle()
        for (number, key), bits in mask.items():
            self.registers[number].bit_changes += bin(bits).count("1")
        self.end_ns = time * self.nanoseconds
        self.rising = rising
        self.falling = falling
        self.unit_cycles = unit_cycles

    def cycles(self, clock, edge="posedge"):
        return self.rising[clock] if edge == "posedge" else self.falling[clock]


# TABLES

def escaped(text):
    """Text for reStructuredText: no emphasis, and no word read as a reference for its closing underscore."""
    return re.sub(r"_(?=\W|$)", r"\\_", re.sub(r"([*`|\\])", r"\\\1", text))


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


class Table:
    def __init__(self, title, header, align=None):
        self.title = title
        self.header = header
        self.rows = []
        self.align = align or ["<"] + [">"] * (len(header) - 1)

    def add(self, *cells):
        self.rows.append([str(cell) for cell in cells])

    def text(self):
        widths = [max(len(row[column]) for row in [self.header] + self.rows) for column in range(len(self.header))]
        lines = [self.title]
        rule = "  ".join("-" * width for width in widths)
        for number, row in enumerate([self.header] + self.rows):
            lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, self.align, widths)).rstrip())
            if number == 0:
                lines.append(rule)
        return "\n".join(lines)

    def rst(self):
        rows = [[escaped(cell) or "-" for cell in row] for row in [self.header] + self.rows]
        widths = [max(len(row[column]) for row in rows) for column in range(len(self.header))]
        rule = "   " + "  ".join("=" * width for width in widths)
        lines = [f".. table:: {self.title}", "", rule]
        for number, row in enumerate(rows):
            lines.append("   " + "  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
            if number == 0:
                lines.append(rule)
        return "\n".join(lines + [rule, ""])


# MAIN

def level_tables(runs, netlists, cells, tables, notes):
    """Power by level, component and kind, held to sign-off's own figures. Returns each cell's class and the
    two levels' own power.

    A whole sign-off counts the partition's own run in the chip's figures as a macro, and a run of the
    chip's power check alone does not. Which of the two a run did is read from its total."""
    classes = {}
    sums = {}
    for level, run in runs.items():
        netlist = netlists[level]
        absent = [name for name, row in run.rows.items() if name not in netlist.cell_of and row[4] > 0]
        if absent:
            fail(f"{len(absent)} powered instances of the {level} run are not in {netlist.path}, such as {absent[0]}")
        extra = [name for name in netlist.cell_of if name not in run.rows]
        if extra:
            fail(f"{len(extra)} instances of {netlist.path} are not in the {level} run's table, such as {extra[0]}")
        sums[level] = collections.defaultdict(float)
        for name, (cell_name, internal, switching, leakage, power) in run.rows.items():
            if cell_name not in cells:
                # Pad ring fillers and corners have no Liberty, no pins and no power.
                if netlist.pins.get(name) or power:
                    stop(f"no Liberty for {cell_name} of {name} ({level})")
                cells[cell_name] = Cell(cell_name, False)
            classes[level, name] = signoff_class(run, name, cells[cell_name])
            if level == "chip" and cell_name == netlists["partition"].module:
                sums[level]["partition instance"] += power
                continue
            sums[level][classes[level, name]] += power
            sums[level]["total"] += power
            for kind, value in zip(KINDS, (internal, switching, leakage)):
                sums[level][kind] += value

    partition = runs["partition"].figures
    chip = runs["chip"].figures
    own = sums["chip"]["total"] * 1e3
    with_partition = abs(chip["power_mw"] - own - partition["power_mw"]) <= CLASS_TOLERANCE * chip["power_mw"]
    if with_partition:
        notes.append(f"the chip run's figures count the partition's {partition['power_mw']:.3f} mW as a macro")
    elif abs(chip["power_mw"] - own) > CLASS_TOLERANCE * chip["power_mw"]:
        fail(f"chip total: {own:.3f} mW here, or {own + partition['power_mw']:.3f} mW with the partition, "
             f"against sign-off's {chip['power_mw']:.3f} mW")
    if sums["chip"]["partition instance"]:
        notes.append(f"the chip run's table gives the partition instance {sums['chip']['partition instance'] * 1e3:.3f} mW, "
                     f"left out of the chip's own figures")

    total = sums["chip"]["total"] + sums["partition"]["total"]
    level_table = Table("Workload power by level (mW)", ["level", "power", "share %", "sign-off figure"])
    level_table.add("chip (own)", milliwatts(sums["chip"]["total"]), percent(sums["chip"]["total"], total),
                    f"{chip['power_mw'] - (partition['power_mw'] if with_partition else 0):.3f}")
    level_table.add("partition (lrp_lanes)", milliwatts(sums["partition"]["total"]),
                    percent(sums["partition"]["total"], total), f"{partition['power_mw']:.3f}")
    level_table.add("total", milliwatts(total), "100.0",
                    f"{chip['power_mw'] + (0 if with_partition else partition['power_mw']):.3f}")

    component_table = Table("Workload power by component and level (mW), with sign-off's figures",
                            ["component", "chip", "sign-off", "partition", "sign-off", "total"])
    for name in CLASSES + ("total",) + KINDS:
        row = [name]
        for level, run in runs.items():
            mine = sums[level][name] * 1e3
            figure = name + "_power_mw" if name != "total" else "power_mw"
            theirs = run.figures[figure]
            expected = [mine]
            if level == "chip" and with_partition and name in ("macro", "total"):
                expected = [mine + partition["power_mw"]]
            elif level == "chip" and with_partition and name in KINDS:
                expected = [mine, mine + partition[figure]]
            row += [f"{mine:.3f}", f"{theirs:.3f}"]
            if all(abs(value - theirs) > max(CLASS_TOLERANCE * theirs, 0.001) for value in expected):
                fail(f"{level} {name}: {' or '.join(f'{value:.3f}' for value in expected)} mW here "
                     f"against sign-off's {theirs:.3f} mW")
        row.append(milliwatts(sums["chip"][name] + sums["partition"][name]))
        component_table.add(*row)
    tables += [level_table, component_table]
    return classes, total


def unit_tables(runs, netlists, cells, classes, total, tables, notes):
    unit_table = Table("Workload power by unit (mW)",
                       ["level", "unit", "cells", "flops", "power", "share %", "clock", "sequential", "combinational",
                        "macro", "pad"], ["<", "<"] + [">"] * 9)
    attribution_table = Table("Flattened cells by the side that gave their unit",
                              ["level", "cells", "power (mW)", "by fan-out", "by fan-in", "unassigned",
                               "unassigned (mW)"])
    clock_table = Table("Clock network by connectivity and sign-off's clock group (mW)",
                        ["level", "network cells", "power", "sign-off clock cells", "power", "in one only"])
    tree_table = Table("Clock tree by the clock that reaches it (mW)",
                       ["level", "clock", "cells", "clock gates", "power"], ["<", "<", ">", ">", ">"])
    own_table = Table("Components by connectivity and Liberty alone (mW)", ["component", "chip", "partition"])
    flop_table = Table("Flops, latches and macro clock pins by level",
                       ["level", "flops", "behind a clock gate", "ungated", "clock tied (spares)", "latches",
                        "SRAM clock pins", "partition clock pins", "clock gates"])
    unit_flop_table = Table("Flops by unit", ["level", "unit", "behind a clock gate", "ungated", "clock tied"],
                            ["<", "<", ">", ">", ">"])
    lane_table = Table("The lanes and the partition's shared logic (mW)", ["part", "lanes or lane", "power"])
    sram_table = Table("SRAMs (mW), with the other cells under each wrapper's name",
                       ["SRAM", "macro", "internal", "switching", "leakage", "total", "other cells"],
                       ["<", "<", ">", ">", ">", ">", "<"])
    top = []
    own = {}
    for level, run in runs.items():
        netlist = netlists[level]
        graph = Graph(netlist, cells)
        network = ClockNetwork(graph)

        # units by name, then by connectivity
        unit = {}
        unnamed = []
        for name, cell_name in netlist.cell_of.items():
            if name in network.cells:
                unit[name] = CLOCK_TREE
                continue
            unit[name] = named_unit(level, name, cells[cell_name])
            if unit[name] is None and not FLATTENED.match(name):
                unnamed.append(f"{name} ({cell_name})")
        if unnamed:
            notes.append(f"{level}: {len(unnamed)} cells have a name of no unit and are attributed as flattened "
                         f"ones: {', '.join(sorted(unnamed)[:6])}")
        attribution = Attribution(graph, unit, network.cells)
        sides = collections.Counter()
        flattened = unassigned = 0.0
        for name in sorted(netlist.cell_of):
            if unit[name] is not None:
                continue
            chosen, side = attribution.choose(name)
            if level == "partition" and chosen == "lanes":
                chosen = "lane inputs and score drain mux"
            unit[name] = chosen
            sides[side] += 1
            flattened += run.rows[name][4]
            unassigned += run.rows[name][4] if chosen == UNASSIGNED else 0.0
        attribution_table.add(level, sum(sides.values()), milliwatts(flattened), sides["forward"], sides["backward"],
                              sides["none"], milliwatts(unassigned))

        # clock network against sign-off's clock group, and by clock
        group = {name for name in run.groups["clock"] if not cells[run.rows[name][0]].pad}
        differ = sorted(network.cells ^ group)
        clock_table.add(level, len(network.cells), milliwatts(sum(run.rows[name][4] for name in network.cells)),
                        len(group), milliwatts(sum(run.rows[name][4] for name in group)), len(differ))
        for name in differ[:10]:
            side = "the clock network by connectivity" if name in network.cells else "sign-off's clock group"
            notes.append(f"{level}: {name} ({netlist.cell_of[name]}) is only in {side}")
        by_root = collections.defaultdict(lambda: [0, 0, 0.0])
        for name in network.cells:
            key = " or ".join(sorted(network.root_name(root) for root in network.roots_of(name))) or "none"
            by_root[key][0] += 1
            by_root[key][1] += graph.cell(name).clock_gate
            by_root[key][2] += run.rows[name][4]
        for key, (number, gates, power) in sorted(by_root.items(), key=lambda item: -item[1][2]):
            tree_table.add(level, key, number, gates, milliwatts(power))

        # classes by this script's own reading of the netlist
        own[level] = collections.defaultdict(float)
        for name, (cell_name, internal, switching, leakage, power) in run.rows.items():
            cell = cells[cell_name]
            kind = ("pad" if cell.pad else "macro" if cell.macro else "clock" if name in network.cells
                    else "sequential" if cell.flop or cell.latch else "combinational")
            own[level][kind] += power

        # flops and their gating
        count = collections.Counter()
        unit_flops = collections.defaultdict(lambda: [0, 0, 0])
        for (name, pin), (roots, gates) in network.sinks.items():
            cell = graph.cell(name)
            tied = roots == frozenset(["tied"])
            if cell.flop:
                kind = "tied" if tied else "gated" if gates else "ungated"
                count[kind] += 1
                unit_flops[unit[name]][("gated", "ungated", "tied").index(kind)] += 1
            elif tied:
                count["macro tied"] += 1
            elif cell.latch:
                count["latch"] += 1
            elif cell.name.startswith("RM_"):
                count["sram"] += 1
            else:
                count["partition"] += 1
        flop_table.add(level, count["gated"] + count["ungated"] + count["tied"], count["gated"], count["ungated"],
                       count["tied"], count["latch"], count["sram"], count["partition"],
                       sum(1 for cell_name in netlist.cell_of.values() if cells[cell_name].clock_gate))
        if count["macro tied"]:
            notes.append(f"{level}: {count['macro tied']} further clock pins of latches or macros are tied "
                         f"(such as the SRAMs' BIST clock)")
        sources = collections.Counter(" or ".join(sorted(network.root_name(root) for root in roots))
                                      for roots, _ in network.sinks.values())
        notes.append(f"{level}: clock pins by source: "
                     + "; ".join(f"{number} from {roots}" for roots, number in sources.most_common()))
        strange = [f"{name}/{pin}" for (name, pin), (roots, _) in network.sinks.items()
                   if any(root.startswith(("logic", "undriven", "loop")) for root in roots)]
        if strange:
            fail(f"{level}: the clock of {len(strange)} pins, such as {strange[0]}, is traced to no port, pad or register")

        # per unit
        per_unit = collections.defaultdict(lambda: collections.defaultdict(float))
        cell_count = collections.Counter()
        lanes = collections.defaultdict(float)
        for name in netlist.cell_of:
            power = run.rows[name][4]
            cell_count[unit[name]] += 1
            per_unit[unit[name]][classes[level, name]] += power
            per_unit[unit[name]]["total"] += power
            lane = LANE.match(name)
            if lane:
                lanes[int(lane.group(1))] += power
        for name in sorted(per_unit, key=lambda item: -per_unit[item]["total"]):
            values = per_unit[name]
            unit_table.add(level, name, cell_count[name], sum(unit_flops[name]), milliwatts(values["total"]),
                           percent(values["total"], total), *[milliwatts(values[kind]) for kind in CLASSES])
            top.append((values["total"], level, name, sum(unit_flops[name])))
            if sum(unit_flops[name]):
                unit_flop_table.add(level, name, *unit_flops[name])
        if lanes:
            powers = [lanes[number] for number in sorted(lanes)]
            least = min(lanes, key=lanes.get)
            most = max(lanes, key=lanes.get)
            lane_table.add("all lanes (lane[i].u_lane)", len(lanes), milliwatts(sum(powers)))
            lane_table.add("one lane, mean", 1, milliwatts(sum(powers) / len(powers)))
            lane_table.add("one lane, least", f"lane[{least}]", milliwatts(lanes[least]))
            lane_table.add("one lane, most", f"lane[{most}]", milliwatts(lanes[most]))
            lane_table.add("partition outside the lanes", "-", milliwatts(run.total() - sum(powers)))

        # SRAMs, and the cells that share their wrapper's name
        for name, (cell_name, internal, switching, leakage, power) in sorted(run.rows.items()):
            if not cell_name.startswith("RM_"):
                continue
            wrapper = SRAM_NAME.match(name)
            prefix = wrapper.group(0) if wrapper else name
            others = collections.Counter(netlist.cell_of[other] for other in netlist.cell_of if other != name
                                         and other.startswith((prefix + "/", prefix + ".")))
            sram_table.add(wrapper.group(1) if wrapper else name, cell_name.replace("RM_IHPSG13_1P_", ""),
                           milliwatts(internal),
                           milliwatts(switching), f"{leakage * 1e3:.4f}", milliwatts(power),
                           ", ".join(f"{number} {cell}" for cell, number in sorted(others.items())) or "none")

    for name in CLASSES:
        own_table.add(name, milliwatts(own["chip"][name]), milliwatts(own["partition"][name]))
    top_table = Table("The largest units at both levels (mW)", ["unit", "level", "power", "share %", "flops"],
                      ["<", "<", ">", ">", ">"])
    for power, level, name, flops in sorted(top, reverse=True)[:TOP_UNITS]:
        top_table.add(name, level, milliwatts(power), percent(power, total), flops)
    tables += [top_table, unit_table, lane_table, sram_table, own_table, clock_table, tree_table, attribution_table,
               flop_table, unit_flop_table]
    return sram_table


def activity_tables(arguments, runs, tables, notes, sram_table):
    modules = read_rtl(arguments.rtl)
    for module in modules.values():
        if module.unknown:
            fail(f"{module.name}: cannot tell whether {', '.join(sorted(module.unknown))} are registers")

    def unit_of(name):
        if name.startswith("u_lanes/"):
            return "partition: " + (named_unit("partition", name[len("u_lanes/"):], Cell("", False))
                                    or "shared logic")
        return "chip: " + (named_unit("chip", name, Cell("", False)) or "core, other")

    activity = Activity(arguments.vcd, modules, arguments.top, arguments.dut, unit_of)

    code = {name: clock for clock, name in activity.domains.items()}
    window = Table("Workload window and cycles of each clock", ["run", "end (ns)", "CLK", "TS_CLK", "SCLK", "RES_CLK_DIV"])
    window.add("RTL VCD of this breakdown", f"{activity.end_ns:.3f}",
               *[activity.rising[code[name]] if name in code else "-" for name in DOMAINS])
    for level, run in runs.items():
        clocks = {name.upper(): number for name, (period, number) in run.activity_clocks.items()}
        window.add(f"sign-off, {level} netlist", f"{run.figures['workload_ns']:.3f}",
                   *[clocks.get(name, "-") for name in DOMAINS])
    if abs(activity.end_ns - runs["chip"].figures["workload_ns"]) > 1.0:
        notes.append(f"the VCD ends at {activity.end_ns:.3f} ns and sign-off's workload at "
                     f"{runs['chip'].figures['workload_ns']:.3f} ns")

    bits = collections.Counter()
    bit_changes = collections.Counter()
    for register in activity.registers:
        bits[register.unit, register.clock] += register.width
        bit_changes[register.unit, register.clock] += register.bit_changes
    unit_table = Table("Share of their clock's workload cycles in which a unit's registers change, "
                       "a lower bound on loads (%)",
                       ["unit", "clock", "cycles", "register bits", "bit changes", "any register"],
                       ["<", "<", ">", ">", ">", ">"])
    for key in sorted(bits):
        cycles = activity.cycles(key[1])
        unit_table.add(key[0], activity.domains[key[1]], cycles, bits[key],
                       f"{100.0 * bit_changes[key] / (bits[key] * cycles):.2f}",
                       f"{100.0 * activity.unit_cycles[key] / cycles:.2f}")

    # The copies of a generate block, and the words of an array, are taken together.
    groups = collections.defaultdict(list)
    for register in activity.registers:
        groups[register.unit, re.sub(r"\[\d+\]", "[*]", register.name), register.clock].append(register)
    register_table = Table("Registers: share of their clock's cycles in which they change (%)",
                           ["unit", "register", "copies", "bits", "clock", "any bit", "bit changes"],
                           ["<", "<", ">", ">", "<", ">", ">"])
    for (unit, name, clock), members in sorted(groups.items()):
        cycles = activity.cycles(clock, members[0].edge)
        width = sum(member.width for member in members)
        any_bit = sum(member.cycles_changed for member in members) / (len(members) * cycles)
        register_table.add(unit, name, len(members), width, activity.domains[clock], f"{100.0 * any_bit:.2f}",
                           f"{100.0 * sum(member.bit_changes for member in members) / (width * cycles):.3f}")

    accesses = {}
    for name, clock, enable, write, enabled, writes in activity.macros:
        cycles = activity.cycles(clock)
        wrapper = SRAM_NAME.match(name)
        accesses[wrapper.group(1) if wrapper else name] = (100.0 * enabled / cycles, 100.0 * writes / cycles)
    sram_table.header[-1:-1] = ["enabled %", "writes %"]
    sram_table.align[-1:-1] = [">", ">"]
    for row in sram_table.rows:
        enabled, writes = accesses.get(row[0], (None, None))
        row[-1:-1] = [f"{enabled:.2f}", f"{writes:.2f}"] if enabled is not None else ["-", "-"]
    tables += [window, unit_table, register_table]


def main():
    parser = argparse.ArgumentParser(description="Workload power of the chip and the partition by level, unit and "
                                                 "component, with the share of cycles in which registers change.")
    parser.add_argument("--chip-signoff", required=True, help="the chip's sign-off run with its power check")
    parser.add_argument("--lanes-signoff", required=True, help="the partition's sign-off run with its power check")
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--lanes-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's cells and pads")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--vcd", help="the workload run on the RTL; without it no activity is counted")
    parser.add_argument("--dut", default="lrp_chip_tb.dut")
    parser.add_argument("--top", default="lrp_chip")
    parser.add_argument("--runs", default="", help="the runs' names, for the fragment")
    parser.add_argument("--rst", help="the reStructuredText fragment to write")
    arguments = parser.parse_args()

    runs = {"chip": PowerRun(arguments.chip_signoff), "partition": PowerRun(arguments.lanes_signoff)}
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells, False)
    for run in runs.values():
        for path in sorted(glob.glob(os.path.join(run.folder, "power", "macro*.lib"))):
            read_liberty(path, cells, True)
    netlists = {"chip": Netlist(arguments.chip_netlist), "partition": Netlist(arguments.lanes_netlist)}

    tables = []
    notes = []
    classes, total = level_tables(runs, netlists, cells, tables, notes)
    sram_table = unit_tables(runs, netlists, cells, classes, total, tables, notes)
    if arguments.vcd:
        activity_tables(arguments, runs, tables, notes, sram_table)
    else:
        notes.append("no VCD was given, so the registers' activity was not counted")

    for table in tables:
        print(table.text())
        print()
    for note in notes:
        print("note: " + note)
    if arguments.rst:
        with open(arguments.rst, "w") as out:
            out.write(".. Generated by scripts/power_breakdown.py (make power-breakdown); edit the script, not this file.\n\n")
            if arguments.runs:
                out.write(f"Figures of {arguments.runs}.\n\n")
            for table in tables:
                out.write(table.rst() + "\n")
            for note in notes:
                out.write(f"- {escaped(note)}\n")
    if FAILURES:
        print(f"FAIL power_breakdown: {len(FAILURES)} failures")
        return 1
    print("PASS power_breakdown: every component within 0.5% of sign-off's figure at both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
