#!/usr/bin/env python3
import argparse
import json
import sys


def fail(text):
    print(f"FAIL ir_split: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs="+", required=True, help="NAME=REPORT:SHARE, the share in percent of the supply")
parser.add_argument("--total", type=float, required=True, help="percent of the supply for all levels together")
arguments = parser.parse_args()

# The drops of the levels add, since the partition's grid hangs from the chip's at its pins.
total = 0.0
failures = 0
for item in arguments.level:
    name, rest = item.split("=", 1)
    path, share = rest.rsplit(":", 1)
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")
    drop = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        check = report.get("checks", {}).get("ir", {})
        reason = "; ".join(item.get("text", "") for item in check.get("items", [])[:1])
        fail(f"{path} gives no ir_drop_pct for {name} (check ir: {check.get('status', 'not run')}{', ' + reason if reason else ''})")
    ok = drop <= float(share)
    failures += not ok
    total += drop
    print(f"{'PASS' if ok else 'FAIL'} ir_split {name}: {drop:.2f}% of the supply, share {float(share):g}% ({path})")

ok = total <= arguments.total
failures += not ok
print(f"{'PASS' if ok else 'FAIL'} ir_split sum: {total:.2f}% of the supply across {len(arguments.level)} levels "
      f"(limit {arguments.total:g}%)")
sys.exit(1 if failures else 0)
