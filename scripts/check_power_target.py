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


def macro_watts(table):
    total = 0.0
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("RM_") or row["cell"] == "lrp_lanes":
                total += float(row["total_w"])
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", required=True, help="the chip's sign-off run folder")
    parser.add_argument("--lanes", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--limit", type=float, required=True, help="mW")
    parser.add_argument("--period", type=float, required=True, help="the grade's CLK period in ns")
    parser.add_argument("--grade", required=True)
    args = parser.parse_args()
    name = f"power_target {args.grade}"

    try:
        chip = json.load(open(f"{args.chip}/report.json"))
        lanes = json.load(open(f"{args.lanes}/report.json"))
        chip_mw = figure(chip, "power_mw")
        lanes_mw = figure(lanes, "power_mw")
        table_mw = 1000.0 * macro_watts(f"{args.chip}/power/instances.tsv")
        macro_mw = figure(chip, "macro_power_mw")
        periods = {args.chip: figure(chip, "period_ns"), args.lanes: figure(lanes, "period_ns")}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    # The workload's power follows the bench's clock, which each run sets from its design file.
    for run, period in periods.items():
        if abs(period - args.period) > 0.0005:
            print(f"FAIL {name}: {run} ran its bench with CLK at {period:.3f} ns, not the grade's {args.period:.3f} ns")
            return 1

    # A whole sign-off adds the partition's own figure to the chip's macro class, beyond what the
    # chip's power table gives the partition; a run of the power check alone adds nothing.
    extra_mw = macro_mw - table_mw
    if abs(extra_mw) <= 0.01:
        total = chip_mw + lanes_mw
        how = f"chip {chip_mw:.2f} mW without the partition, plus the partition's {lanes_mw:.2f} mW"
    elif abs(extra_mw - lanes_mw) <= 0.01 * lanes_mw:
        total = chip_mw
        how = f"chip {chip_mw:.2f} mW with the partition's {extra_mw:.2f} mW inside"
    else:
        print(f"FAIL {name}: the chip's macro class is {macro_mw:.2f} mW, its table {table_mw:.2f} mW, "
              f"and the partition's run gives {lanes_mw:.2f} mW")
        return 1

    verdict = "PASS" if total <= args.limit else "FAIL"
    print(f"{verdict} {name}: {total:.2f} mW at the workload with CLK at {args.period:.3f} ns ({how}), "
          f"limit {args.limit:.1f} mW")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
