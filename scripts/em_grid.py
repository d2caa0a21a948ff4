# ============================================================================
#  em_grid.py          Supply grid current density against the kit
# ============================================================================
import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

import signoff_run

NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET = 4.0
REACH = (8.0, 32.0, 128.0)
TOLERANCE = 0.002
LISTED = 10


class Refused(Exception):
    pass


# ----------------------------------------------------------------------------
#  Kit limits
# ----------------------------------------------------------------------------
def read_limits(lef_path):
    """Routing and cut layers in stack order, each with its DC limit."""
    order, kinds, limits = [], {}, {}
    layer = None
    for line in pathlib.Path(lef_path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer and words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise Refused(f"{lef_path}: layer {layer} has a DCCURRENTDENSITY that is not one AVERAGE figure")
            limits[layer] = float(words[2])
    cut_between = {}
    for index, name in enumerate(order[1:-1], 1):
        if kinds[name] == "CUT":
            cut_between[(order[index - 1], order[index + 1])] = name
    return order, kinds, limits, cut_between


# ----------------------------------------------------------------------------
#  Shapes of the database
# ----------------------------------------------------------------------------
class Layer:
    """Boxes of one net on one routing layer, bucketed for cross-sections."""

    def __init__(self):
        self.boxes = []
        self.buckets = collections.defaultdict(list)

    def add(self, box):
        index = len(self.boxes)
        self.boxes.append(box)
        x0, y0, x1, y1 = box
        for i in range(int(math.floor(x0 / BUCKET)), int(math.floor(x1 / BUCKET)) + 1):
            for j in range(int(math.floor(y0 / BUCKET)), int(math.floor(y1 / BUCKET)) + 1):
                self.buckets[(i, j)].append(index)

    def extent(self, x, y, across):
        """Length of metal through (x, y) along one axis (across = 'y' or 'x')."""
        for reach in REACH:
            low, high = self._span(x, y, across, reach)
            if low is None:
                return 0.0
            centre = y if across == "y" else x
            if centre - low < reach and high - centre < reach:
                return high - low
        return high - low

    def _span(self, x, y, across, reach):
        if across == "y":
            column = int(math.floor(x / BUCKET))
            cells = [(column, j) for j in range(int(math.floor((y - reach) / BUCKET)),
                                                int(math.floor((y + reach) / BUCKET)) + 1)]
            centre, fixed = y, x
        else:
            row = int(math.floor(y / BUCKET))
            cells = [(i, row) for i in range(int(math.floor((x - reach) / BUCKET)),
                                             int(math.floor((x + reach) / BUCKET)) + 1)]
            centre, fixed = x, y
        spans = set()
        for cell in cells:
            for index in self.buckets.get(cell, ()):
                x0, y0, x1, y1 = self.boxes[index]
                if across == "y" and x0 - TOLERANCE <= fixed <= x1 + TOLERANCE:
                    spans.add((y0, y1))
                elif across == "x" and y0 - TOLERANCE <= fixed <= y1 + TOLERANCE:
                    spans.add((x0, x1))
        low = high = None
        for start, end in sorted(spans):
            if low is None:
                if start - TOLERANCE <= centre <= end + TOLERANCE:
                    low, high = start, end
                continue
            if start <= high + TOLERANCE:
                high = max(high, end)
        if low is not None:
            for start, end in sorted(spans, reverse=True):
                if end >= low - TOLERANCE and start < low:
                    low = start
        return low, high


class Vias:
    """Via arrays of one net on one cut layer."""

    def __init__(self):
        self.arrays = []
        self.buckets = collections.defaultdict(list)

    def add(self, box, cuts):
        index = len(self.arrays)
        self.arrays.append((box, cuts))
        x0, y0, x1, y1 = box
        for i in range(int(math.floor(x0 / BUCKET)), int(math.floor(x1 / BUCKET)) + 1):
            for j in range(int(math.floor(y0 / BUCKET)), int(math.floor(y1 / BUCKET)) + 1):
                self.buckets[(i, j)].append(index)

    def find(self, x, y, margin):
        found = []
        for i in range(int(math.floor((x - margin) / BUCKET)), int(math.floor((x + margin) / BUCKET)) + 1):
            for j in range(int(math.floor((y - margin) / BUCKET)), int(math.floor((y + margin) / BUCKET)) + 1):
                for index in self.buckets.get((i, j), ()):
                    x0, y0, x1, y1 = self.arrays[index][0]
                    if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                        found.append(index)
        return sorted(set(found))


def read_shapes(path):
    metal = collections.defaultdict(Layer)
    drawn = collections.defaultdict(Layer)
    vias = collections.defaultdict(Vias)
    straps = collections.defaultdict(list)
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] in ("wire", "pin") and len(words) == 7:
                box = tuple(float(word) for word in words[3:7])
                metal[(words[1], words[2])].add(box)
                if words[0] == "wire":
                    straps[(words[1], words[2])].append(box)
                    drawn[(words[1], words[2])].add(box)
            elif words[0] == "via" and len(words) == 8:
                vias[(words[1], words[2])].add(tuple(float(word) for word in words[3:7]), int(words[7]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Refused(f"{path}:{number}: unread line '{line}'")
    return metal, drawn, vias, straps


# ----------------------------------------------------------------------------
#  Currents of the sign-off
# ----------------------------------------------------------------------------
def read_currents(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise Refused(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                              abs(float(row[6]))))
            except ValueError:
                raise Refused(f"{path}:{number}: unread row {row}")
    if not rows:
        raise Refused(f"{path}: no segment")
    return rows


def read_voltages(path, net, supply):
    worst, count = None, 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise Refused(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row[5])
            except (ValueError, IndexError):
                raise Refused(f"{path}:{number}: unread row {row}")
            drop = supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], float(row[3]), float(row[4]))
            count += 1
    if worst is None:
        raise Refused(f"{path}: no pin")
    return count, worst


# ----------------------------------------------------------------------------
#  Scale to the worst condition in use
# ----------------------------------------------------------------------------
POWER_LINE = re.compile(r"^power_mw (\S+) ")
CORNER_LINE = re.compile(r"^corner (\S+) pins (\d+) unannotated (\d+)$")


def read_power(path):
    corner = power = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = CORNER_LINE.match(line)
        if match:
            corner = match.group(1)
            if int(match.group(3)):
                raise Refused(f"{path}: {match.group(3)} of {match.group(2)} pins without the workload's activity")
        match = POWER_LINE.match(line)
        if match:
            power = float(match.group(1))
    if corner is None or power is None:
        raise Refused(f"{path}: no power figure")
    return corner, power


def read_windows(paths):
    windows = []
    for path in paths:
        report = json.loads(pathlib.Path(path).read_text())
        power = report.get("figures", {}).get("power_mw")
        if not isinstance(power, (int, float)):
            raise Refused(f"{path}: no figure power_mw")
        windows.append((float(power), path))
    return windows


# ----------------------------------------------------------------------------
#  Judgement
# ----------------------------------------------------------------------------
def segment_width(metal, layer_name, x0, y0, x1, y1):
    widths = []
    for fraction in (0.25, 0.5, 0.75):
        x = x0 + (x1 - x0) * fraction
        y = y0 + (y1 - y0) * fraction
        if abs(y1 - y0) < 1e-6:
            widths.append(metal.extent(x, y, "y"))
        elif abs(x1 - x0) < 1e-6:
            widths.append(metal.extent(x, y, "x"))
        else:
            widths.append(min(metal.extent(x, y, "y"), metal.extent(x, y, "x")))
    return min(widths)


def judge_net(net, rows, metal, drawn, vias, limits, cut_between, scale):
    wires = collections.defaultdict(list)
    arrays = collections.defaultdict(float)
    unplaced = []
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        milliamperes = amperes * 1e3 * scale
        if layer0 == layer1:
            width = segment_width(metal[(net, layer0)], layer0, x0, y0, x1, y1)
            if width <= 0:
                unplaced.append(f"{layer0} segment ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) lies on no shape")
                continue
            # Metal held only by a pin of a cell or memory is listed apart from the grid.
            key = layer0
            if segment_width(drawn[(net, layer0)], layer0, x0, y0, x1, y1) == 0:
                key = f"{layer0} pins"
            wires[key].append((milliamperes / (limits[layer0] * width), milliamperes, width,
                               (x0 + x1) / 2, (y0 + y1) / 2))
            continue
        cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
        if cut is None:
            unplaced.append(f"{layer0} to {layer1} at ({x0:.3f}, {y0:.3f}) crosses no single cut layer")
            continue
        found = []
        for margin in (0.0, 0.5, 2.0):
            found = vias[(net, cut)].find(x1, y1, margin) or vias[(net, cut)].find(x0, y0, margin)
            if found:
                break
        if not found:
            unplaced.append(f"{cut} at ({x0:.3f}, {y0:.3f}) lies in no via array")
            continue
        arrays[(cut, found[0])] += milliamperes
    for (cut, index), milliamperes in arrays.items():
        box, cuts = vias[(net, cut)].arrays[index]
        wires[f"{cut} {cuts} cuts"].append((milliamperes / (limits[cut] * cuts), milliamperes, cuts,
                                            (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return wires, arrays, unplaced


def strap_totals(net, arrays, vias, straps, feed_layer, top_cut):
    """Current that the chip feeds into each of the net's straps on the pin layer."""
    totals = collections.defaultdict(float)
    for (cut, index), milliamperes in arrays.items():
        if cut != top_cut:
            continue
        x0, y0, x1, y1 = vias[(net, cut)].arrays[index][0]
        for number, strap in enumerate(straps[(net, feed_layer)]):
            if strap[0] <= x0 and x1 <= strap[2] and strap[1] <= y0 and y1 <= strap[3]:
                totals[number] += milliamperes
                break
        else:
            raise Refused(f"{net}: {cut} array at ({x0:.3f}, {y0:.3f}) lies under no {feed_layer} strap")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="the sign-off's ir folder")
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--power-typ", required=True)
    parser.add_argument("--power-worst", required=True)
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--window", action="append", default=[], help="report.json of a run over part of the workload")
    parser.add_argument("--windows", type=int, required=True, help="count of windows that must be given")
    parser.add_argument("--pin-layer", default="TopMetal1")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--json")
    parser.add_argument("--run", help="the sign-off run folder that the inputs come from")
    signoff_run.add_arguments(parser)
    args = parser.parse_args()

    try:
        if args.run or args.config:
            print(signoff_run.heading(args.config, args.run))
        order, kinds, limits, cut_between = read_limits(args.lef)
        metal, drawn, vias, straps = read_shapes(args.shapes)

        report = json.loads(pathlib.Path(args.report).read_text())
        signoff_mw = report.get("figures", {}).get("power_mw")
        if not isinstance(signoff_mw, (int, float)):
            raise Refused(f"{args.report}: no figure power_mw")
        typ_corner, typ_mw = read_power(args.power_typ)
        worst_corner, worst_mw = read_power(args.power_worst)
        if abs(typ_mw - signoff_mw) > 0.005 * signoff_mw:
            raise Refused(f"the own analysis reads {typ_mw:.3f} mW at {typ_corner}, the sign-off {signoff_mw:.3f} mW")
        windows = read_windows([path for path in args.window if pathlib.Path(path).exists()])
        if args.config:
            for _, path in windows:
                signoff_run.same_database(args.config, path)
        if len(windows) != args.windows:
            raise Refused(f"{len(windows)} windows of the workload read, {args.windows} expected")
        scale = worst_mw / typ_mw
        source = f"{worst_corner} corner on the workload, {worst_mw:.2f} mW over {typ_mw:.2f} mW at {typ_corner}"
        for power, path in windows:
            if power / signoff_mw > scale:
                scale = power / signoff_mw
                source = f"busiest window {path}, {power:.2f} mW over {signoff_mw:.2f} mW"
        print("limits: DCCURRENTDENSITY of the technology LEF, the SG13G2 Process Specification's figures "
              "(section 2.15) for 11 years at 105 C")
        print(f"scale {scale:.3f}: {source}")
        combined = worst_mw / typ_mw
        if windows:
            print("windows " + " ".join(f"{power:.2f}" for power, _ in windows) + " mW at the typical corner")
            combined *= max(1.0, max(power for power, _ in windows) / signoff_mw)

        top_cut = None
        for index, name in enumerate(order):
            if name == args.pin_layer and index > 0 and kinds[order[index - 1]] == "CUT":
                top_cut = order[index - 1]

        results, failed, summary = {}, 0, []
        for net in NETS:
            rows = read_currents(pathlib.Path(args.ir) / f"{net}.current.csv")
            pins, worst_drop = read_voltages(pathlib.Path(args.ir) / f"{net}.voltage.csv", net, args.supply)
            print(f"{net}: {len(rows)} segments and vias, {pins} pins, worst drop {worst_drop[0] * 1e3:.2f} mV "
                  f"at {worst_drop[1]}")
            for layer in {row[0] for row in rows} | {row[3] for row in rows}:
                if layer not in limits:
                    raise Refused(f"{net}: layer {layer} has no DCCURRENTDENSITY in {args.lef}")
            wires, arrays, unplaced = judge_net(net, rows, metal, drawn, vias, limits, cut_between, scale)
            for text in unplaced[:LISTED]:
                print(f"FAIL em_grid: {net} {text}")
            if unplaced:
                raise Refused(f"{net}: {len(unplaced)} currents could not be placed on the database's shapes")
            for layer, items in wires.items():
                results.setdefault(layer, []).extend((net,) + item for item in items)

            # The pins carry the sign-off's sources, so their own current
            # reads zero. Each strap is held instead to all that it feeds,
            # as if the chip joined it at one end only.
            if top_cut:
                for number, milliamperes in strap_totals(net, arrays, vias, straps, args.pin_layer, top_cut).items():
                    strap = straps[(net, args.pin_layer)][number]
                    width = min(strap[2] - strap[0], strap[3] - strap[1])
                    results.setdefault(args.pin_layer + " strap", []).append(
                        (net, milliamperes / (limits[args.pin_layer] * width), milliamperes, width,
                         (strap[0] + strap[2]) / 2, strap[1]))

        print()
        print(f"{'layer':<18} {'kind':<6} {'items':>7} {'worst':>7} {'mA':>8} {'size':>8}  {'net':<4} place (um)")
        names = []
        for name in order:
            arrays_of = sorted((key for key in results if key.startswith(name + " ") and key.endswith(" cuts")),
                               key=lambda key: int(key.split()[1]))
            names += [name, f"{name} pins"] + arrays_of
        for layer in names + [args.pin_layer + " strap"]:
            if layer not in results:
                continue
            items = results[layer]
            worst = max(items, key=lambda item: item[1])
            kind = "cut" if kinds.get(layer.split()[0]) == "CUT" else "metal"
            size = f"{worst[3]:d} cuts" if kind == "cut" else f"{worst[3]:.2f} um"
            print(f"{layer:<18} {kind:<6} {len(items):>7} {worst[1]:>7.3f} {worst[2]:>8.4f} {size:>8}  "
                  f"{worst[0]:<4} ({worst[4]:.2f}, {worst[5]:.2f})")
            summary.append({"layer": layer, "kind": kind, "items": len(items), "worst_ratio": worst[1],
                            "milliamperes": worst[2], "size": worst[3], "net": worst[0],
                            "x": worst[4], "y": worst[5], "limit": limits[layer.split()[0]]})
            over = sorted((item for item in items if item[1] > 1.0), key=lambda item: -item[1])
            for item in over[:LISTED]:
                print(f"FAIL em_grid: {item[0]} {layer} {item[1]:.3f} of the limit, {item[2]:.4f} mA "
                      f"at ({item[4]:.2f}, {item[5]:.2f})")
            if len(over) > LISTED:
                print(f"FAIL em_grid: {len(over) - LISTED} more on {layer}")
            failed += len(over)
        print()
        if args.json:
            pathlib.Path(args.json).write_text(json.dumps({"scale": scale, "source": source, "combined": combined,
                                                           "layers": summary}, indent=1) + "\n")
        if failed:
            print(f"FAIL em_grid: {failed} wires and vias over the kit's DC limit at {scale:.3f} times "
                  f"the typical workload current")
            return 1
        worst = max(summary, key=lambda item: item["worst_ratio"])
        print(f"note: the {worst_corner} corner during the busiest window would be {combined:.3f} times the typical "
              f"workload current, and the worst ratio {worst['worst_ratio'] * combined / scale:.3f}")
        print(f"PASS em_grid: worst {worst['worst_ratio']:.3f} of the limit ({worst['layer']}) at {scale:.3f} "
              f"times the typical workload current")
        return 0
    except (Refused, OSError, signoff_run.WrongRun) as error:
        print(f"FAIL em_grid: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
