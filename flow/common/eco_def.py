#!/usr/bin/env python3
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        sys.exit(f"eco_def: no {name} section")
    return start, end


# Entries of a section by plain name, each as its lines from "- NAME" to the line that ends with ";"
def entries(lines, name):
    start, end = section(lines, name)
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                continue
            current = plain(match.group(1))
            result[current] = []
            order.append(current)
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return result, order


def pins_and_wiring(entry):
    text = " ".join(" ".join(entry).split())
    head, _, wiring = text.partition(" + ROUTED ")
    pins = sorted(re.findall(r"\( (\S+ \S+) \)", head.split(" + ")[0]))
    return pins, wiring


def read(path):
    return open(path).read().splitlines()


def changed_names(path):
    return {line.strip() for line in open(path) if line.strip()}


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
splice_parser = commands.add_parser("splice", help="the routed entries of the changed nets into the edited DEF")
splice_parser.add_argument("--edited", required=True)
splice_parser.add_argument("--routed", required=True)
splice_parser.add_argument("--nets", required=True)
splice_parser.add_argument("--out", required=True)
compare_parser = commands.add_parser("compare", help="held nets, components and pins against the base DEF")
compare_parser.add_argument("--base", required=True)
compare_parser.add_argument("--changed", required=True)
compare_parser.add_argument("--nets", required=True)
arguments = parser.parse_args()
names = changed_names(arguments.nets)

# SPLICE
if arguments.command == "splice":
    lines = read(arguments.edited)
    routed, _ = entries(read(arguments.routed), "NETS")
    missing = sorted(names - set(routed))
    if missing:
        sys.exit(f"eco_def: the routed DEF lacks {len(missing)} changed nets, {' '.join(missing[:5])}")
    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    skipping = False
    replaced = 0
    for line in lines[start + 1:end]:
        if not skipping:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match and plain(match.group(1)) in names:
                output.extend(routed[plain(match.group(1))])
                replaced += 1
                skipping = not line.rstrip().endswith(";")
                continue
            output.append(line)
        elif line.rstrip().endswith(";"):
            skipping = False
    output.extend(lines[end:])
    if replaced != len(names):
        sys.exit(f"eco_def: {replaced} of {len(names)} changed nets found in {arguments.edited}")
    open(arguments.out, "w").write("\n".join(output) + "\n")
    print(f"eco_def: {replaced} changed nets spliced into {arguments.out}")
    sys.exit(0)

# COMPARE
# Every net that the change does not name keeps its pins and its wiring as written, and every component
# and port keeps its line, so no cell moved, none was added or removed, and the pins stayed.
base_lines = read(arguments.base)
changed_lines = read(arguments.changed)
faults = []
for name in ("COMPONENTS", "PINS"):
    before, before_order = entries(base_lines, name)
    after, after_order = entries(changed_lines, name)
    differing = [key for key in before_order if " ".join(" ".join(before[key]).split())
                 != " ".join(" ".join(after.get(key, [])).split())]
    added = sorted(set(after) - set(before))
    for key in differing[:5]:
        faults.append(f"{name.lower()} {key} differs")
    for key in added[:5]:
        faults.append(f"{name.lower()} {key} added")
    print(f"eco_def: {len(before)} {name.lower()}, {len(differing)} differ, {len(added)} added")
    if len(differing) > 5 or len(added) > 5:
        faults.append(f"{len(differing)} {name.lower()} differ and {len(added)} were added")

before, _ = entries(base_lines, "NETS")
after, _ = entries(changed_lines, "NETS")
held = 0
rerouted = 0
for net in sorted(set(before) | set(after)):
    if net in names:
        rerouted += 1
        continue
    if net not in after or net not in before:
        faults.append(f"net {net} {'removed' if net not in after else 'added'} without being named")
        continue
    if pins_and_wiring(before[net]) != pins_and_wiring(after[net]):
        faults.append(f"net {net} has other pins or wiring")
        continue
    held += 1
print(f"eco_def: {held} nets held with their pins and wiring, {rerouted} named nets rerouted")

for fault in faults[:20]:
    print(f"FAIL eco_def: {fault}")
if faults:
    print(f"FAIL eco_def: {len(faults)} differences outside the named nets")
    sys.exit(1)
print(f"PASS eco_def: {arguments.changed} differs from {arguments.base} only in the {len(names)} named nets")
