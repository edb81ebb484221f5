#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# The cumulative metal ratio that each Ant.b category is judged by
METAL_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIO = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
PROPERTY = re.compile(r"^\[#?([^\]]+)\]\s*(\w+):\s*(\S+)$")
SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path):\s*\((.*)\)$")
POINT = re.compile(r"(-?[\d.]+(?:e[-+]?\d+)?),(-?[\d.]+(?:e[-+]?\d+)?)")


def fail(level, text):
    print(f"FAIL antenna_strict {level}: {text}")
    sys.exit(1)


def ratio_name(category):
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e"):
        return METAL_RATIO.get(layer)
    if rule in ("Ant.d", "Ant.f"):
        return VIA_RATIO.get(layer)
    return None


def read_items(path, level, top):
    try:
        root = ElementTree.parse(path).getroot()
    except OSError as error:
        fail(level, f"cannot read {path} ({error.strerror})")
    except ElementTree.ParseError as error:
        fail(level, f"cannot parse {path} ({error})")

    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        fail(level, f"{path} is not a complete report database")
    if root.findtext("top-cell") != top:
        fail(level, f"{path} is a report on {root.findtext('top-cell')!r}, not on {top}")
    categories = [category.findtext("name") for category in root.iter("category")]
    if not any(name.startswith("Ant.b_") for name in categories):
        fail(level, f"{path} has no Ant.b category, so the metal rules did not run")

    items = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        properties = {}
        points = []
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = SHAPE.match(text)
            prop = PROPERTY.match(text)
            if shape:
                points += [(float(x), float(y)) for x, y in POINT.findall(shape.group(2))]
            elif prop:
                try:
                    properties[prop.group(1)] = float(prop.group(3))
                except ValueError:
                    fail(level, f"unreadable value {text!r} in a {category} marker")
            else:
                fail(level, f"unreadable value {text!r} in a {category} marker")
        if not category or not points:
            fail(level, f"a marker in {path} has no rule or no shape")
        items.append((category, cell, properties, points))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True,
                        help="highest cumulative metal ratio that may stand (Ant.b)")
    args = parser.parse_args()

    items = read_items(args.report, args.level, args.top)
    over = []
    unread = []
    worst = {}
    for category, cell, properties, points in items:
        name = ratio_name(category)
        ratio = properties.get(name) if name else None
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        # A marker in a child cell is in that cell's own coordinates, and stands for every placement of it.
        where = cell if cell == args.top else f"{cell}, local"
        place = f"x {(min(xs) + max(xs)) / 2:.3f} y {(min(ys) + max(ys)) / 2:.3f} um in {where}"
        # Only the cumulative metal ratio has an allowance. Via, poly, contact and diode markers fail as they stand.
        if ratio is None:
            verdict = "no ratio"
        elif category.startswith("Ant.b_") and ratio <= args.limit:
            verdict = "within"
        else:
            verdict = "over"
        if verdict == "over":
            over.append(category)
        elif verdict == "no ratio":
            unread.append(category)
        shown = f"{ratio:.1f}" if ratio is not None else "-"
        print(f"  {category:18s} ratio {shown:>9s}  {verdict:8s}  {place}")
        if ratio is not None and ratio > worst.get(category, -1.0):
            worst[category] = ratio

    for category in sorted(set(item[0] for item in items)):
        count = sum(1 for item in items if item[0] == category)
        shown = f", worst ratio {worst[category]:.1f}" if category in worst else ""
        print(f"rule {category}: {count} markers{shown}")

    if over or unread:
        fail(args.level, f"{len(over)} of {len(items)} markers over {args.limit:g} and {len(unread)} without a ratio "
             f"({', '.join(sorted(set(over + unread)))})")
    print(f"PASS antenna_strict {args.level}: {len(items)} markers, none over {args.limit:g}")


if __name__ == "__main__":
    main()
