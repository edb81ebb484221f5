#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict


def fail(text):
    print(f"FAIL handoff_manifest: {text}", file=sys.stderr)
    sys.exit(1)


def sha256(path, skip=None):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            if skip is None:
                for block in iter(lambda: data.read(1 << 20), b""):
                    digest.update(block)
            else:
                for line in data:
                    if not skip.match(line):
                        digest.update(line)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    return digest.hexdigest()


# SIGN-OFF RUNS
# A run stands for the hand-off only while every file that it judged is still the one in the checkout
# and the build, so a layout or source changed after the run is caught here.
def read_run(name, folder):
    report = os.path.join(folder, "report.json")
    try:
        data = json.load(open(report))
    except (OSError, ValueError) as error:
        fail(f"no readable sign-off report {report} ({error})")
    if data.get("name") != name:
        fail(f"{report} is a run of {data.get('name')}, not of {name}")
    stale = []
    for path, recorded in sorted(data.get("inputs", {}).items()):
        if not os.path.exists(path):
            stale.append(f"{path} (missing)")
        elif sha256(path) != recorded:
            stale.append(path)
    if stale:
        fail(f"sign-off run {name} ({folder}) judged other files than the checkout and build hold now: "
             f"{', '.join(stale[:6])}{' and more' if len(stale) > 6 else ''}; run its sign-off again")
    return {"folder": folder, "report": report, "data": data, "sha256": sha256(report),
            "time": os.path.getmtime(report)}


def source_of(runs, run_name, source, path):
    """Verifies that a handed-off file is the one that a run judged or wrote, and says which."""
    run = runs.get(run_name)
    if run is None:
        fail(f"{path} names sign-off run {run_name}, which is not given")
    digest = sha256(path)
    inputs = run["data"].get("inputs", {})
    if source in inputs:
        if digest != inputs[source]:
            fail(f"{path} is not the {source} that sign-off run {run_name} judged")
        return f"{source}, judged by the run"
    written = os.path.join(run["folder"], source)
    if not os.path.exists(written):
        fail(f"{source} is neither an input nor a file of sign-off run {run_name}")
    if os.path.getmtime(written) > run["time"]:
        fail(f"{written} is newer than the report of sign-off run {run_name}")
    if sha256(written) != digest:
        fail(f"{path} differs from {written}")
    return f"{source} of the run"


# PARASITICS
# Files of one level whose text differs only in the capacitance unit come from one extraction.
C_UNIT = re.compile(rb"^\*C_UNIT\s")


def spef_units(path):
    units = {}
    with open(path, "rb") as data:
        for line in data:
            match = re.match(rb"^\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)", line)
            if match:
                units[match[1].decode()] = f"{match[2].decode()} {match[3].decode()}"
            if line.startswith(b"*NAME_MAP") or len(units) == 2:
                break
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", nargs="+", default=[], help="NAME=FOLDER of a sign-off run")
    parser.add_argument("--from", dest="sources", nargs="+", default=[],
                        help="FILE=RUN:SOURCE, an input that the run judged or a file that it wrote")
    parser.add_argument("--made", nargs="+", default=[], help="PATTERN=TEXT for files that the checkout writes")
    parser.add_argument("--uses", nargs="+", default=[], help="PATTERN=RUN for files made from a run's output")
    parser.add_argument("--note", nargs="+", default=[], help="PATTERN=TEXT")
    arguments = parser.parse_args()

    try:
        describe = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], check=True,
                                  capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git describe fails here ({error})")

    runs = {}
    for item in arguments.run:
        name, folder = item.split("=", 1)
        runs[name] = read_run(name, folder)

    def pairs(items):
        return [item.split("=", 1) for item in items]

    files = []
    for root, _, names in os.walk(arguments.folder):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), arguments.folder)
            if relative != "manifest.tsv" and not relative.endswith(".new"):
                files.append(relative)
    if not files:
        fail(f"{arguments.folder} holds no files")

    missing = [pattern for pattern, _ in pairs(arguments.sources) if pattern not in files]
    if missing:
        fail(f"{arguments.folder} lacks {', '.join(missing)}")

    rows = []
    spef_groups = defaultdict(list)
    for relative in sorted(files):
        path = os.path.join(arguments.folder, relative)
        run = "-"
        made = None
        for pattern, text in pairs(arguments.sources):
            if pattern == relative:
                run, source = text.split(":", 1)
                made = source_of(runs, run, source, path)
        for pattern, text in pairs(arguments.made):
            if made is None and fnmatch.fnmatch(relative, pattern):
                made = text
        for pattern, text in pairs(arguments.uses):
            if run == "-" and fnmatch.fnmatch(relative, pattern):
                if text not in runs:
                    fail(f"{relative} names sign-off run {text}, which is not given")
                run = text
        if made is None:
            fail(f"nothing says what made {relative}")
        notes = [text for pattern, text in pairs(arguments.note) if fnmatch.fnmatch(relative, pattern)]
        if relative.endswith(".spef"):
            units = spef_units(path)
            notes.append(", ".join(f"{key} {value}" for key, value in sorted(units.items())))
            spef_groups[os.path.dirname(relative)].append((relative, sha256(path, C_UNIT)))
        rows.append([relative, str(os.path.getsize(path)), sha256(path), describe, run, made, "; ".join(notes)])

    for group, members in sorted(spef_groups.items()):
        if len(members) > 1 and len({digest for _, digest in members}) == 1:
            text = "one extraction for every corner, which differ only in C_UNIT, so wire resistance is nominal"
        else:
            text = "each corner extracted apart"
        for row in rows:
            if any(row[0] == relative for relative, _ in members):
                row[6] = f"{row[6]}; {text}" if row[6] else text

    print("# Generated by scripts/handoff_manifest.py (make handoff). Do not edit.")
    print(f"# checkout {describe}")
    for name, run in sorted(runs.items()):
        data = run["data"]
        print(f"# sign-off run {data['name']} in {run['folder']}: signoff {data.get('version', '?')}, "
              f"SIGNOFF {data.get('verdict', '?')}, report.json sha256 {run['sha256']}, "
              f"{len(data.get('inputs', {}))} judged inputs unchanged")
    print("\t".join(["file", "bytes", "sha256", "commit", "run", "made by", "notes"]))
    for row in rows:
        print("\t".join(row))


main()
