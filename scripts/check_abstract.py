#!/usr/bin/env python3
# ============================================================================
#  check_abstract.py   LEF abstract against the interface's pin regions
# ============================================================================
import argparse
import fnmatch
import re
import sys

SECTION = "2.1 Pin Windows"
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
EPSILON = 1e-6

# Statements that may stand in a block abstract, by the block they sit in
KNOWN = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "END",
            "NAMESCASESENSITIVE", "PROPERTYDEFINITIONS"},
    "macro": {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "OBS", "END", "PROPERTY"},
    "pin": {"DIRECTION", "USE", "SHAPE", "PORT", "END", "PROPERTY", "ANTENNAGATEAREA",
            "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "MUSTJOIN"},
    "shapes": {"LAYER", "RECT", "POLYGON", "END", "CLASS"},
}


class Refused(Exception):
    pass


# ----------------------------------------------------------------------------
#  Regions from the interface
# ----------------------------------------------------------------------------
def span(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
    if len(numbers) == 1:
        return (numbers[0], numbers[0])
    if len(numbers) == 2 and " to " in text:
        return (min(numbers), max(numbers))
    raise Refused(f"unreadable coordinate '{text.strip()}' in section {SECTION}")


# Section 2.1 holds one table for each layout, titled with its cell name
def read_regions(path, cell):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Refused(f"no interface document: {error}")
    try:
        start = lines.index(SECTION)
    except ValueError:
        raise Refused(f"{path} has no section {SECTION}")

    body = lines[start + 2:]
    for index, line in enumerate(body):
        if re.match(r"^[=-]{3,}$", line):
            raise Refused(f"section {SECTION} of {path} has no table of {cell}")
        if re.match(r"^\.\. table::.*``" + re.escape(cell) + "``", line):
            body = body[index + 1:]
            break
    else:
        raise Refused(f"section {SECTION} of {path} has no table of {cell}")

    rows = []
    started = False
    in_body = False
    for line in body:
        text = line.strip()
        if not text.startswith(("+", "|")):
            if started or text:
                break
            continue
        started = True
        if text.startswith("+="):
            in_body = True
        elif in_body and text.startswith("|"):
            rows.append([cell_text.strip() for cell_text in text.strip("|").split("|")])
    if not rows:
        raise Refused(f"the table of {cell} in section {SECTION} of {path} has no rows")

    regions = {}
    for cells in rows:
        if len(cells) != 5:
            raise Refused(f"row '{' | '.join(cells)}' of section {SECTION} has {len(cells)} cells, not 5")
        name, layer, x_text, y_text, ports = cells
        patterns = re.findall(r"``([^`]+)``", ports)
        regions[name] = dict(layer=layer, x=span(x_text), y=span(y_text), patterns=patterns)
    for name in ("west", "east", "south", "keep-out"):
        if name not in regions:
            raise Refused(f"the table of {cell} in section {SECTION} of {path} gives no {name} region")
    return regions


# ----------------------------------------------------------------------------
#  Abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Refused(f"no abstract: {error}")

    macro = None
    size = None
    pins = {}
    obstructions = []
    unparsed = []
    context = ["top"]
    pin = None
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        block = context[-1] if context[-1] in KNOWN else "top"
        if context[-1] in ("port", "obs"):
            block = "shapes"
        if context[-1] == "units":
            if keyword == "END":
                context.pop()
            continue
        if keyword not in KNOWN[block]:
            unparsed.append(f"{path}:{number}: {line}")
            continue

        if keyword == "END":
            closing = context.pop() if len(context) > 1 else None
            if closing is None and words[1:] != ["LIBRARY"]:
                unparsed.append(f"{path}:{number}: {line}")
            continue
        if block == "top":
            if keyword == "UNITS":
                context.append("units")
            elif keyword == "MACRO":
                if macro is not None:
                    raise Refused(f"{path} holds more than one macro")
                macro = words[1]
                context.append("macro")
            elif keyword == "PROPERTYDEFINITIONS":
                context.append("units")
        elif block == "macro":
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = pins.setdefault(words[1], dict(use="SIGNAL", shapes=[]))
                context.append("pin")
            elif keyword == "OBS":
                layer = None
                context.append("obs")
        elif block == "pin":
            if keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
                context.append("port")
        elif block == "shapes":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = [float(value) for value in words[1:] if value not in ("MASK", "ITERATE")]
                xs, ys = values[0::2], values[1::2]
                shape = (layer, min(xs), min(ys), max(xs), max(ys), keyword == "RECT")
                if layer is None:
                    unparsed.append(f"{path}:{number}: shape before any LAYER")
                elif context[-1] == "port":
                    pin["shapes"].append(shape)
                else:
                    obstructions.append(shape)

    if macro is None or size is None:
        raise Refused(f"{path} has no macro with a SIZE")
    return dict(name=macro, size=size, pins=pins, obstructions=obstructions, unparsed=unparsed)


# ----------------------------------------------------------------------------
#  Geometry
# ----------------------------------------------------------------------------
def overlaps(shape, box):
    _, x0, y0, x1, y1, _ = shape
    return min(x1, box[2]) - max(x0, box[0]) > EPSILON and min(y1, box[3]) - max(y0, box[1]) > EPSILON


def uncovered_area(rects, die, keepout):
    """Area of the die outside the keep-out that no rectangle covers."""
    xs = sorted({die[0], die[2], keepout[0], keepout[2]} | {v for r in rects for v in (r[0], r[2])})
    ys = sorted({die[1], die[3], keepout[1], keepout[3]} | {v for r in rects for v in (r[1], r[3])})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            xm, ym = (xa + xb) / 2, (ya + yb) / 2
            if not (die[0] < xm < die[2] and die[1] < ym < die[3]):
                continue
            if keepout[0] < xm < keepout[2] and keepout[1] < ym < keepout[3]:
                continue
            if not any(r[0] <= xm <= r[2] and r[1] <= ym <= r[3] for r in rects):
                area += (xb - xa) * (yb - ya)
    return area


# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
def check(lef, regions, cell):
    faults = []

    def fail(item, text):
        faults.append(f"FAIL {item}: {text}")

    for line in lef["unparsed"]:
        fail("unparsed", line)
    if lef["name"] != cell:
        fail("cell", f"the abstract is of {lef['name']}, not {cell}")

    width, height = lef["size"]
    die = (0.0, 0.0, width, height)
    keepout_region = regions["keep-out"]
    keepout = (keepout_region["x"][0], keepout_region["y"][0], keepout_region["x"][1], keepout_region["y"][1])
    if abs(regions["east"]["x"][0] - width) > EPSILON or abs(keepout[2] - width) > EPSILON \
            or abs(keepout[3] - height) > EPSILON:
        fail("outline", f"die {width} x {height} um does not match the regions of {cell}, east edge at "
                        f"x = {regions['east']['x'][0]:.2f} um and keep-out to ({keepout[2]:.2f}, {keepout[3]:.2f}) um")

    # Signal pins
    signal_count = 0
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_count += 1
        side = next((side for side in ("west", "east") if any(
            fnmatch.fnmatchcase(name, pattern) for pattern in regions[side]["patterns"])), "south")
        region = regions[side]
        if not pin["shapes"]:
            fail("pins", f"{name} has no shape")
        for layer, x0, y0, x1, y1, _ in pin["shapes"]:
            if layer != region["layer"]:
                fail("layer", f"{name} is on {layer}, not {region['layer']} of the {side} edge")
            on_edge = {"west": abs(x0 - die[0]) < EPSILON, "east": abs(x1 - die[2]) < EPSILON,
                       "south": abs(y0 - die[1]) < EPSILON}[side]
            if not on_edge:
                fail("edge", f"{name} at ({x0}, {y0}) does not touch the {side} die edge")
            low, high = (y0, y1) if side in ("west", "east") else (x0, x1)
            window = region["y"] if side in ("west", "east") else region["x"]
            if low < window[0] - EPSILON or high > window[1] + EPSILON:
                fail("window", f"{name} spans {low} to {high} um, outside the {side} window "
                               f"{window[0]} to {window[1]} um")
    if signal_count == 0:
        fail("pins", "the abstract has no signal pin")

    # Supply pins
    uses = set()
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        uses.add(pin["use"])
        for shape in pin["shapes"]:
            if shape[0] != SUPPLY_LAYER:
                fail("supply", f"{name} has a shape on {shape[0]}, not {SUPPLY_LAYER}")
    for use in ("POWER", "GROUND"):
        if use not in uses:
            fail("supply", f"the abstract has no {use.lower()} pin")

    # Keep-out and the chip's layer
    shapes = [(f"pin {name}", shape) for name, pin in lef["pins"].items() for shape in pin["shapes"]]
    shapes += [("obstruction", shape) for shape in lef["obstructions"]]
    for owner, shape in shapes:
        if overlaps(shape, keepout):
            fail("keepout", f"{owner} on {shape[0]} at ({shape[1]}, {shape[2]}, {shape[3]}, {shape[4]}) "
                            f"enters the keep-out")
        if shape[0] == CHIP_LAYER:
            fail("top_metal", f"{owner} has a shape on {CHIP_LAYER}, which is left to the chip")

    # Obstructions over the tile
    for layer in OBSTRUCTED_LAYERS:
        rects = [shape[1:5] for shape in lef["obstructions"] if shape[0] == layer and shape[5]]
        open_area = uncovered_area(rects, die, keepout)
        if open_area > EPSILON:
            fail("obstruction", f"{layer} leaves {open_area:.1f} um2 of the tile unobstructed")

    return faults, signal_count


def main():
    parser = argparse.ArgumentParser(description="Hold a LEF abstract to the pin windows of its layout.")
    parser.add_argument("--cell", required=True, help="cell whose pin-window table the abstract is held to")
    parser.add_argument("abstract", help="LEF abstract")
    parser.add_argument("interface", help="interface document (.rst)")
    arguments = parser.parse_args()

    print(f"check_abstract: {arguments.abstract} against the pin windows of {arguments.cell} "
          f"in section {SECTION} of {arguments.interface}")
    try:
        regions = read_regions(arguments.interface, arguments.cell)
        lef = read_lef(arguments.abstract)
        faults, signal_count = check(lef, regions, arguments.cell)
    except Refused as error:
        print(f"FAIL check_abstract: {error}")
        return 1
    for line in faults:
        print(line)
    if faults:
        print(f"FAIL check_abstract: {arguments.abstract}, {len(faults)} faults")
        return 1
    print(f"PASS check_abstract: {lef['name']}, {signal_count} signal pins in their windows, "
          f"supply on {SUPPLY_LAYER}, keep-out open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
