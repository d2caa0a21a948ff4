#!/usr/bin/env python3
# ============================================================================
#  manifest.py         Manifest of the hand-off views, and checks against one
# ============================================================================
import argparse
import calendar
import csv
import hashlib
import os
import re
import struct
import sys
import time

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")
# Constraints of the 115 MHz grade carry no grade in their name
GRADES = ("125",)
DEFAULT_GRADE = "115"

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
    if kind == "constraints":
        grade = next((word for word in stem if word in GRADES), DEFAULT_GRADE)
        return kind, f"{mode} {grade} MHz"
    return kind, corner or mode or "all"


# Views whose header carries a date, which the flow takes from the commit
DATED = ("GDS", "parasitics")
SPEF_DATE = "%H:%M:%S %A %B %d, %Y"

HEADER = ["file", "view", "corner_or_mode", "bytes", "sha256"]
DATE_COLUMN = "source_date_epoch"


def date_of(path, kind):
    with open(path, "rb") as stream:
        if kind == "GDS":
            # HEADER record, then BGNLIB with its modification time first
            head = stream.read(6 + 28)
            if len(head) < 34 or struct.unpack_from(">H", head, 8)[0] != 0x0102:
                return None
            year, month, day, hour, minute, second = struct.unpack_from(">6h", head, 10)
            if year < 1970:
                return None
            return calendar.timegm((year, month, day, hour, minute, second))
        for _ in range(20):
            match = re.match(rb'\*DATE\s+"([^"]*)"', stream.readline())
            if match:
                try:
                    return calendar.timegm(time.strptime(match.group(1).decode(), SPEF_DATE))
                except ValueError:
                    return None
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
#  Built views against a manifest
# ----------------------------------------------------------------------------
def check(manifest, views):
    try:
        with open(manifest, newline="") as stream:
            lines = list(csv.reader(stream))
    except OSError as error:
        print(f"FAIL check_manifest: {error}")
        return 1
    if not lines or lines[0] not in (HEADER, HEADER + [DATE_COLUMN]):
        print(f"FAIL check_manifest: {manifest} does not start with the manifest's header")
        return 1
    header = lines[0]

    listed = {}
    for number, fields in enumerate(lines[1:], 2):
        row = dict(zip(header, fields))
        if (len(fields) != len(header) or not row["bytes"].isdigit()
                or not re.fullmatch("[0-9a-f]{64}", row["sha256"])
                or not re.fullmatch("[0-9]*", row.get(DATE_COLUMN, ""))
                or (row.get(DATE_COLUMN) and row["view"] not in DATED)
                or row["file"] in listed):
            print(f"FAIL check_manifest: {manifest} line {number} not understood: {','.join(fields)}")
            return 1
        listed[row["file"]] = row

    built = {os.path.basename(path): path for path in views}
    faults = []
    for name, row in listed.items():
        path = built.get(name)
        if path is None or not os.path.isfile(path):
            faults.append(f"FAIL missing {name}: in the manifest, not built")
            continue
        found = []
        if row.get(DATE_COLUMN):
            date = date_of(path, row["view"])
            if date != int(row[DATE_COLUMN]):
                found.append(f"FAIL date {name}: dated {'nothing' if date is None else date} in the build, "
                             f"{row[DATE_COLUMN]} in the manifest (rebuild with SOURCE_DATE_EPOCH={row[DATE_COLUMN]})")
        size = os.path.getsize(path)
        if size != int(row["bytes"]):
            found.append(f"FAIL size {name}: {size} bytes built, {row['bytes']} in the manifest")
        digest = sha256(path)
        if digest != row["sha256"]:
            found.append(f"FAIL hash {name}: {digest} built, {row['sha256']} in the manifest")
        if found:
            faults += found
        else:
            print(f"match {name}")
    for name in built:
        if name not in listed:
            faults.append(f"FAIL unlisted {name}: built, not in the manifest")

    for fault in faults:
        print(fault)
    if DATE_COLUMN not in header:
        print(f"note: {manifest} has no {DATE_COLUMN} column, so its GDS and SPEF "
              "carry the time of their own run and cannot match a rebuild")
    if faults:
        print(f"FAIL check_manifest: {len(faults)} differences against {manifest}")
        return 1
    print(f"PASS check_manifest: {len(listed)} views match {manifest}")
    return 0


# ----------------------------------------------------------------------------
#  Manifest of a view set
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views, or check them against one.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="manifest to write (.csv)")
    action.add_argument("--check", metavar="MANIFEST", help="manifest to compare the views with (.csv)")
    parser.add_argument("views", nargs="+", help="every view of the set")
    arguments = parser.parse_args()

    if arguments.check:
        return check(arguments.check, arguments.views)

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
        date = ""
        if kind in DATED:
            date = date_of(path, kind)
            if date is None:
                problems.append(f"{path} carries no date that the flow writes")
                continue
        rows.append([os.path.basename(path), kind, scope, size, sha256(path), date])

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
        writer.writerow(HEADER + [DATE_COLUMN])
        writer.writerows(rows)
    os.replace(partial, arguments.out)
    print(f"manifest: {len(rows)} views in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
