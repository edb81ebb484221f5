#!/usr/bin/env python3
import argparse
import json
import sys


def drop_of(name, path):
    """The level's drop in percent of the supply, or the reason that it is not known."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"cannot read {path} ({getattr(error, 'strerror', None) or error})"
    drop = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(drop, (int, float)):
        return drop, None
    check = report.get("checks", {}).get("ir", {})
    reason = "; ".join(item.get("text", "") for item in check.get("items", [])[:1])
    return None, f"{path} gives no ir_drop_pct (check ir: {check.get('status', 'not run')}{', ' + reason if reason else ''})"


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs="+", required=True, help="NAME=REPORT:SHARE, the share in percent of the supply")
parser.add_argument("--total", type=float, required=True, help="percent of the supply for all levels together")
arguments = parser.parse_args()

# The drops of the levels add, since the partition's grid hangs from the chip's at its pins.
total = 0.0
failures = 0
known = 0
for item in arguments.level:
    name, rest = item.split("=", 1)
    path, share = rest.rsplit(":", 1)
    drop, problem = drop_of(name, path)
    if problem:
        print(f"FAIL ir_split {name}: {problem}")
        failures += 1
        continue
    ok = drop <= float(share)
    failures += not ok
    known += 1
    total += drop
    print(f"{'PASS' if ok else 'FAIL'} ir_split {name}: {drop:.3f}% of the supply, share {float(share):g}% ({path})")

if known < len(arguments.level):
    print(f"FAIL ir_split sum: {len(arguments.level) - known} of {len(arguments.level)} levels not known")
    sys.exit(1)
ok = total <= arguments.total
failures += not ok
print(f"{'PASS' if ok else 'FAIL'} ir_split sum: {total:.3f}% of the supply across {len(arguments.level)} levels "
      f"(limit {arguments.total:g}%)")
sys.exit(1 if failures else 0)
