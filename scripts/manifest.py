#!/usr/bin/env python3
# ============================================================================
#  manifest.py         Manifest of the hand-off views
# ============================================================================
import argparse
import csv
import hashlib
import os
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")

KINDS = [
    ("_pg.v", "netlist with supply pins"),
    ("_sky130.v", "sky130 reference netlist"),
    ("_sky130.sdc", "sky130 reference constraints"),
    (".v", "netlist"),
    (".gds", "GDS"),
    (".lef", "LEF abstract"),
    (".lib", "Liberty timing model"),
    (".spef", "parasitics"),
    (".sdc", "constraints"),
    (".rst", "port table"),
]


def describe(path):
    name = os.path.basename(path)
    kind = next((text for ending, text in KINDS if name.endswith(ending)), None)
    if kind is None:
        raise ValueError(f"{name} is no kind of view that the hand-off holds")
    stem = os.path.splitext(name)[0].split("_")
    corner = next((word for word in stem if word in CORNERS), "")
    mode = next((word for word in stem if word in MODES), "")
    if kind in ("Liberty timing model", "parasitics") and not corner:
        raise ValueError(f"{name} names no corner")
    if kind == "constraints" and not mode:
        raise ValueError(f"{name} names no mode")
    if "sky130" in stem:
        return kind, "sky130"
    return kind, corner or mode or "all"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("--out", required=True, help="manifest to write (.csv)")
    parser.add_argument("views", nargs="+", help="every view of the set")
    arguments = parser.parse_args()

    problems = []
    rows = []
    for path in arguments.views:
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{path} is empty")
            continue
        try:
            kind, scope = describe(path)
        except ValueError as error:
            problems.append(str(error))
            continue
        rows.append([os.path.basename(path), kind, scope, size, sha256(path)])

    # A partial manifest could pass for a whole set, so none is written
    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        print(f"manifest: refused, {len(problems)} of {len(arguments.views)} views unusable", file=sys.stderr)
        return 1

    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        print("manifest: refused, two views share a file name", file=sys.stderr)
        return 1

    partial = arguments.out + ".partial"
    with open(partial, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "view", "corner_or_mode", "bytes", "sha256"])
        writer.writerows(rows)
    os.replace(partial, arguments.out)
    print(f"manifest: {len(rows)} views in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
