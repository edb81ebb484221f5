#!/usr/bin/env python3
import argparse
import csv
import json
import sys


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise ValueError(f"no figure {name} in the report")
    return float(value)


def partition_watts(table, instance):
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["instance"] == instance:
                return float(row["total_w"])
    raise ValueError(f"no instance {instance} in {table}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", required=True, help="the chip's sign-off run folder")
    parser.add_argument("--lanes", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--instance", default="u_lanes")
    parser.add_argument("--limit", type=float, required=True, help="mW")
    args = parser.parse_args()

    try:
        chip = json.load(open(f"{args.chip}/report.json"))
        lanes = json.load(open(f"{args.lanes}/report.json"))
        chip_mw = figure(chip, "power_mw")
        lanes_mw = figure(lanes, "power_mw")
        counted_mw = 1000.0 * partition_watts(f"{args.chip}/power/instances.tsv", args.instance)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power_target: {error}")
        return 1

    # A run of the power check alone leaves the partition at zero, and a whole run counts its own figure.
    if counted_mw == 0.0:
        total = chip_mw + lanes_mw
        how = f"chip {chip_mw:.2f} mW without the partition, plus the partition's {lanes_mw:.2f} mW"
    elif abs(counted_mw - lanes_mw) <= 0.01 * lanes_mw:
        total = chip_mw
        how = f"chip {chip_mw:.2f} mW with the partition's {counted_mw:.2f} mW inside"
    else:
        print(f"FAIL power_target: the chip counts {counted_mw:.2f} mW for {args.instance}, "
              f"and the partition's run gives {lanes_mw:.2f} mW")
        return 1

    verdict = "PASS" if total <= args.limit else "FAIL"
    print(f"{verdict} power_target: {total:.2f} mW at the workload ({how}), limit {args.limit:.1f} mW")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
