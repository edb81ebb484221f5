#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def cells(path):
    text = open(path).read()
    result = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: " ".join(net.split()) for pin, net in PIN.findall(body)}
        result[name.lstrip("\\")] = (master, pins)
    return result


def clean(net):
    return net.lstrip("\\").strip()


def loads(netlist, instance, pin):
    found = cells(netlist)
    if instance not in found:
        sys.exit(f"eco_netlist: no instance {instance} in {netlist}")
    net = found[instance][1].get(pin)
    if not net:
        return []
    net = clean(net)
    result = []
    for name, (master, pins) in found.items():
        if name == instance:
            continue
        for other, value in pins.items():
            if clean(value) == net:
                result.append(f"{name}/{other}")
    return sorted(result)


# Registers keep their names through synthesis, so they are compared by name; the rest by master.
def registers(found):
    return {name for name, (master, pins) in found.items() if "$_" in name or "CLK" in pins}


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
load_parser = commands.add_parser("loads", help="pins on the net of one pin of an instance")
load_parser.add_argument("netlist")
load_parser.add_argument("instance")
load_parser.add_argument("pin")
diff_parser = commands.add_parser("diff", help="cells by master and registers by name")
diff_parser.add_argument("base")
diff_parser.add_argument("changed")
arguments = parser.parse_args()

if arguments.command == "loads":
    print("\n".join(loads(arguments.netlist, arguments.instance, arguments.pin)))
else:
    base = cells(arguments.base)
    changed = cells(arguments.changed)
    before = collections.Counter(master for master, pins in base.values())
    after = collections.Counter(master for master, pins in changed.values())
    print(f"netlist: {len(base)} cells in {arguments.base}, {len(changed)} in {arguments.changed}")
    for master in sorted(set(before) | set(after)):
        if before[master] != after[master]:
            print(f"  {master:24} {before[master]:6} {after[master]:6} {after[master] - before[master]:+d}")
    for name in sorted(registers(changed) - registers(base)):
        print(f"  register added    {name} ({changed[name][0]})")
    for name in sorted(registers(base) - registers(changed)):
        print(f"  register removed  {name} ({base[name][0]})")
    for name in sorted(name for name in set(base) & set(changed) if "u_tie_" in name):
        print(f"  tie {name}: {len(loads(arguments.base, name, 'L_HI' if 'high' in name else 'L_LO'))} loads before, "
              f"{len(loads(arguments.changed, name, 'L_HI' if 'high' in name else 'L_LO'))} after")
