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
# Words that may follow the cell's name in a view's name
QUALIFIERS = set(CORNERS + MODES + GRADES + ("pg", "sky130"))
SHARED_VIEWS = ("port_table.rst",)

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


# A view belongs to a layout when its name is the layout's cell name,
# followed only by corner, mode, grade and kind, or when every layout
# ships it as it is. wombat_ppe_t4.lef is therefore no view of wombat_ppe.
def belongs(name, cell):
    if name in SHARED_VIEWS:
        return True
    stem = name.split(".", 1)[0]
    if stem == cell:
        return True
    return stem.startswith(cell + "_") and set(stem[len(cell) + 1:].split("_")) <= QUALIFIERS


# Views whose header carries a date, which the flow takes from the commit
DATED = ("GDS", "parasitics")
SPEF_DATE = "%H:%M:%S %A %B %d, %Y"

HEADER = ["file", "view", "corner_or_mode", "bytes", "sha256"]
DATE_COLUMN = "source_date_epoch"
# A manifest of several layouts names each row's layout in a first column
LAYOUT_COLUMN = "layout"
HEADERS = (HEADER, HEADER + [DATE_COLUMN], [LAYOUT_COLUMN] + HEADER + [DATE_COLUMN])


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
# Each set is a layout's name with its views, or None with the views of a
# manifest without layouts. A manifest of several layouts is judged only in
# the rows of the layouts given, so that one layout's views are never
# unlisted against another's.
def check(manifest, sets):
    layouts = [layout for layout, _ in sets]
    views = [path for _, paths in sets for path in paths]
    print(f"check_manifest: {manifest} against "
          + "; ".join(f"{layout or 'the'} views {' '.join(paths) or 'none'}" for layout, paths in sets))
    try:
        with open(manifest, newline="") as stream:
            lines = list(csv.reader(stream))
    except OSError as error:
        print(f"FAIL check_manifest: {error}")
        return 1
    if not lines or lines[0] not in HEADERS:
        print(f"FAIL check_manifest: {manifest} does not start with the manifest's header")
        return 1
    header = lines[0]
    by_layout = LAYOUT_COLUMN in header
    if by_layout and layouts == [None]:
        print(f"FAIL check_manifest: {manifest} lists several layouts, so the views must name theirs")
        return 1
    if not by_layout and len(layouts) > 1:
        print(f"FAIL check_manifest: {manifest} lists one layout's views, not those of {', '.join(layouts)}")
        return 1
    if not by_layout and layouts[0] is not None:
        print(f"note: {manifest} names no layout, so each of its views is taken as one of {layouts[0]}")

    faults = []
    listed = {}
    others = {}
    for number, fields in enumerate(lines[1:], 2):
        row = dict(zip(header, fields))
        layout = row[LAYOUT_COLUMN] if by_layout else layouts[0]
        if (len(fields) != len(header) or not row["bytes"].isdigit()
                or not re.fullmatch("[0-9a-f]{64}", row["sha256"])
                or not re.fullmatch("[0-9]*", row.get(DATE_COLUMN, ""))
                or (row.get(DATE_COLUMN) and row["view"] not in DATED)
                or (by_layout and not re.fullmatch(r"\w+", layout))
                or (layout, row["file"]) in listed):
            print(f"FAIL check_manifest: {manifest} line {number} not understood: {','.join(fields)}")
            return 1
        if layout not in layouts:
            others[layout] = others.get(layout, 0) + 1
            continue
        if layout is not None and not belongs(row["file"], layout):
            faults.append(f"FAIL layout {row['file']}: listed as a view of {layout}, "
                          f"which it does not name (line {number})")
            continue
        listed[(layout, row["file"])] = row

    built = {}
    for layout, paths in sets:
        for path in paths:
            name = os.path.basename(path)
            if layout is not None and not belongs(name, layout):
                faults.append(f"FAIL layout {name}: built as a view of {layout}, which it does not name")
                continue
            built[(layout, name)] = path

    def label(key):
        return key[1] if len(sets) == 1 else f"{key[0]}/{key[1]}"

    for key, row in listed.items():
        name = label(key)
        path = built.get(key)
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
    for key in built:
        if key not in listed:
            faults.append(f"FAIL unlisted {label(key)}: built, not in the manifest")

    for fault in faults:
        print(fault)
    for layout, count in sorted(others.items()):
        print(f"note: {count} view{'' if count == 1 else 's'} of {layout} in {manifest} not judged here")
    if DATE_COLUMN not in header:
        print(f"note: {manifest} has no {DATE_COLUMN} column, so its GDS and SPEF "
              "carry the time of their own run and cannot match a rebuild")
    if not listed and not faults:
        faults.append(f"FAIL check_manifest: {manifest} lists no view of {', '.join(map(str, layouts))}")
        print(faults[-1])
    if faults:
        print(f"FAIL check_manifest: {len(faults)} differences against {manifest}")
        return 1
    print(f"PASS check_manifest: {len(listed)} views {'of ' + ', '.join(layouts) + ' ' if by_layout else ''}"
          f"match {manifest}")
    return 0


# ----------------------------------------------------------------------------
#  Manifest of a view set
# ----------------------------------------------------------------------------
def write(out, sets):
    by_layout = sets[0][0] is not None
    problems = []
    rows = []
    count = 0
    for layout, paths in sets:
        for path in paths:
            count += 1
            if layout is not None and not belongs(os.path.basename(path), layout):
                problems.append(f"{path} is named for another cell than {layout}")
                continue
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
            row = [os.path.basename(path), kind, scope, size, sha256(path), date]
            rows.append([layout] + row if by_layout else row)

    # A partial manifest could pass for a whole set, so none is written
    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        print(f"manifest: refused, {len(problems)} of {count} views unusable", file=sys.stderr)
        return 1

    keys = [tuple(row[:2]) if by_layout else row[0] for row in rows]
    if len(set(keys)) != len(keys):
        print("manifest: refused, two views of one layout share a file name", file=sys.stderr)
        return 1

    partial = out + ".partial"
    with open(partial, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(([LAYOUT_COLUMN] if by_layout else []) + HEADER + [DATE_COLUMN])
        writer.writerows(rows)
    os.replace(partial, out)
    print(f"manifest: {len(rows)} views in {out}"
          + (f", of {', '.join(layout for layout, _ in sets)}" if by_layout else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views, or check them against one.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="manifest to write (.csv)")
    action.add_argument("--check", metavar="MANIFEST", help="manifest to compare the views with (.csv)")
    parser.add_argument("--layout", nargs="+", action="append", metavar=("LAYOUT", "VIEW"),
                        help="a layout's cell name and every one of its views; repeated for each layout")
    parser.add_argument("views", nargs="*", help="every view of a set that names no layout")
    arguments = parser.parse_args()

    if arguments.layout and arguments.views:
        parser.error("give the views either after --layout or without a layout, not both")
    if arguments.layout:
        sets = [(group[0], group[1:]) for group in arguments.layout]
        names = [layout for layout, _ in sets]
        if len(set(names)) != len(names):
            parser.error("a layout is given twice")
    elif arguments.views:
        sets = [(None, arguments.views)]
    else:
        parser.error("no views given")

    if arguments.check:
        return check(arguments.check, sets)
    return write(arguments.out, sets)


if __name__ == "__main__":
    sys.exit(main())
