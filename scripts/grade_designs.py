#!/usr/bin/env python3
"""Writes the design files of the 150 MHz speed grade from those of the 120 MHz grade.

    grade_designs.py write    writes designs/lrp_chip_150mhz.json and designs/lrp_lanes_150mhz.json
    grade_designs.py check    fails where a committed file differs from what write would give
    grade_designs.py check --folder DIR
                              the same for the files of those names in DIR

Each grade's file is its 120 MHz file with CLK's period and target at the grade's period, and the
bench run at that period (+period_ns). Everything else, the bench's runs and their order included,
stays the same, so that both grades run one function.
"""
import json
import os
import sys

PERIOD_NS = 6.667
GRADES = [
    ("design.json", "designs/lrp_chip_150mhz.json", "CLK"),
    ("designs/lrp_lanes.json", "designs/lrp_lanes_150mhz.json", "clk"),
]


def grade(source, port):
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"grade_designs: {source} has {len(clocks)} clocks on port {port}, not one")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    plusargs = design["bench"]["plusargs"]
    if not plusargs or any("+period_ns=" in run for run in plusargs):
        raise SystemExit(f"grade_designs: {source} has no bench runs, or runs that set the period already")
    design["bench"]["plusargs"] = [f"{run} +period_ns={PERIOD_NS}" for run in plusargs]
    return json.dumps(design, indent=2) + "\n"


def main():
    arguments = sys.argv[1:]
    folder = None
    if arguments[:1] == ["check"] and len(arguments) == 3 and arguments[1] == "--folder":
        folder = arguments.pop()
        arguments.pop()
    if len(arguments) != 1 or arguments[0] not in ("write", "check"):
        raise SystemExit(__doc__)
    stale = []
    for source, target, port in GRADES:
        text = grade(source, port)
        if folder:
            target = os.path.join(folder, os.path.basename(target))
        if arguments[0] == "write":
            with open(target, "w") as handle:
                handle.write(text)
            print(f"grade_designs: wrote {target}")
        else:
            try:
                with open(target) as handle:
                    current = handle.read()
            except OSError:
                current = None
            if current != text:
                stale.append(target)
    if stale:
        print(f"FAIL grade_designs: {', '.join(stale)} differ from their 120 MHz files at {PERIOD_NS} ns; "
              "run scripts/grade_designs.py write")
        sys.exit(1)
    if arguments[0] == "check":
        print(f"PASS grade_designs: the 150 MHz design files{' in ' + folder if folder else ''} follow the 120 MHz ones")


if __name__ == "__main__":
    main()
