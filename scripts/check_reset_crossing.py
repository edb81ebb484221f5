#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)
CONSTANT = re.compile(r"^\d+'[bh]([01])$")


def fail(text):
    print(f"FAIL reset crossing: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path} ({getattr(error, 'strerror', None) or error})")


def nets_of(value):
    value = " ".join(value.split())
    if value.startswith("{"):
        return [" ".join(part.split()).lstrip("\\").strip() for part in value.strip("{} ").split(",")]
    return [value.lstrip("\\").strip()]


# LIBERTY
# Per cell: input and output pins, and for a register its asynchronous pins and its outputs
def liberty(paths):
    cells = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            index = match.end()
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[match.end():index]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 400])
                if direction:
                    pins[pin.group(2)] = direction.group(1)
            sequential = re.search(r"\b(ff|latch)\s*\(", body) is not None
            asynchronous = set()
            for attribute in ("clear", "preset"):
                for expression in re.findall(attribute + r"\s*:\s*\"([^\"]*)\"", body):
                    asynchronous |= set(re.findall(r"[A-Za-z_]\w*", expression))
            cells[name] = {"pins": pins, "sequential": sequential, "asynchronous": asynchronous}
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--macro", required=True, help="master pattern of the SRAM macros")
parser.add_argument("--retained", required=True, nargs="+", help="instances whose contents outlive a reset")
parser.add_argument("--case", nargs="*", default=[], help="PORT=VALUE held in the functional mode")
arguments = parser.parse_args()

library = liberty(arguments.liberty)
text = read(arguments.netlist)

# NETLIST
instances = {}
for master, name, body in CELL.findall(text):
    if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
        continue
    instances[name.lstrip("\\")] = (master, {pin: nets_of(value) for pin, value in PIN.findall(body)})
if not instances:
    fail(f"no cells in {arguments.netlist}")

alias = {}


def root(net):
    while net in alias:
        net = alias[net]
    return net


for left, right in ASSIGN.findall(text):
    for target, source in zip(nets_of(left), nets_of(right)):
        if root(target) != root(source):
            alias[root(target)] = root(source)

ports = {name.lstrip("\\"): kind for kind, width, name in PORT.findall(text)}
macro = re.compile(arguments.macro)

driver = {}
for name, (master, pins) in instances.items():
    cell = library.get(master)
    for pin, nets in pins.items():
        if cell is not None:
            output = cell["pins"].get(pin) == "output"
        elif macro.fullmatch(master):
            output = pin.startswith("A_DOUT") or pin.startswith("A_BIST_DOUT")
        else:
            output = False
        if output:
            for net in nets:
                driver[root(net)] = (name, pin)

# CONSTANTS
# The functional mode's held ports and the tie cells give constants, carried through pads, buffers and
# inverters. A multiplexer with a constant select passes only the selected input.
value = {}
for setting in arguments.case:
    port, level = setting.split("=")
    if port not in ports:
        fail(f"no port {port} in {arguments.netlist}")
    value[root(port)] = int(level)


def constant(net):
    net = root(net)
    found = CONSTANT.match(net)
    if found:
        return int(found.group(1))
    if net in value:
        return value[net]
    if net not in driver:
        return None
    name, pin = driver[net]
    master, pins = instances[name]
    if master.startswith("sg13g2_tiehi"):
        return 1
    if master.startswith("sg13g2_tielo"):
        return 0
    single = {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
    if master.startswith("sg13g2_IOPadIn") and "pad" in single:
        return constant(single["pad"])
    if re.match(r"sg13g2_(buf|dlygate|dlyb)", master) and "A" in single:
        return constant(single["A"])
    if master.startswith("sg13g2_inv") and "A" in single:
        level = constant(single["A"])
        return None if level is None else 1 - level
    return None


def selected(master, pins):
    if master.startswith("sg13g2_mux2") and "S" in pins:
        level = constant(pins["S"][0])
        if level is not None:
            return [pins["A1" if level else "A0"][0]]
    cell = library[master]
    return [net for pin, nets in pins.items() if cell["pins"].get(pin) == "input" for net in nets]


# Sources of a net through combinational cells: registers (instance), ports and macro or partition outputs
def sources(net, seen=None):
    seen = set() if seen is None else seen
    net = root(net)
    if net in seen or constant(net) is not None:
        return set()
    seen.add(net)
    if net not in driver:
        return {("port", net)} if net in ports else {("open", net)}
    name, pin = driver[net]
    master, pins = instances[name]
    cell = library.get(master)
    if cell is None:
        return {("block", name)}
    if cell["sequential"]:
        return {("register", name)}
    result = set()
    for source in selected(master, pins):
        result |= sources(source, seen)
    return result


def asynchronous_pins(name):
    master, pins = instances[name]
    return [(pin, pins[pin][0]) for pin in sorted(library[master]["asynchronous"]) if pin in pins]


# A register's output changes asynchronously when one of its clears or presets is not held inactive.
def asserts_asynchronously(name):
    return any(constant(net) is None for pin, net in asynchronous_pins(name))


# MACRO INPUTS
failed = False
checked = 0
for name, (master, pins) in sorted(instances.items()):
    if not macro.fullmatch(master):
        continue
    checked += 1
    drivers = set()
    for pin, nets in pins.items():
        if pin.startswith("A_DOUT") or pin.startswith("A_BIST_DOUT") or pin == "A_CLK":
            continue
        for net in nets:
            drivers |= sources(net)
    registers = sorted(source for kind, source in drivers if kind == "register")
    others = sorted(f"{kind} {source}" for kind, source in drivers if kind != "register")
    crossing = []
    cleared = set()
    for register in registers:
        for pin, net in asynchronous_pins(register):
            if constant(net) is not None:
                continue
            for kind, source in sources(net):
                if kind != "register" or asserts_asynchronously(source):
                    crossing.append(f"{register}/{pin} from {kind} {source}")
                    cleared.add(register)
    retained = any(re.fullmatch(pattern, name) for pattern in arguments.retained)
    verdict = "retained" if retained else "not retained"
    print(f"reset crossing: {name} ({verdict}): {len(registers)} registers drive its inputs, "
          f"{len(cleared)} of them cleared by a reset that asserts asynchronously")
    for line in others:
        print(f"  also driven by {line}")
    if retained:
        for line in crossing:
            print(f"  {line}")
        if crossing:
            failed = True
        if not registers:
            print(f"  no register reaches the inputs of {name}")
            failed = True

if not checked:
    fail(f"no macro matches {arguments.macro} in {arguments.netlist}")
if not any(re.fullmatch(pattern, name) for pattern in arguments.retained for name in instances):
    fail(f"no retained instance matches {' '.join(arguments.retained)}")
if failed:
    print("FAIL reset crossing: the asynchronous assertion of a reset can change an input of a retained macro")
    sys.exit(1)
print(f"PASS reset crossing: {checked} macros read, every input of the retained ones held by registers "
      "whose resets assert on CLK")
