# ============================================================================
#  em_signal.py        Clock and busiest signal nets against the kit
# ============================================================================
import argparse
import csv
import json
import math
import pathlib
import re
import sys

import signoff_run

COLUMNS = ["kind", "net", "driver", "cell", "rate_per_s", "pin_pf", "wire_pf", "slew_ns", "volts"]
LISTED = 10


class Refused(Exception):
    pass


# ----------------------------------------------------------------------------
#  Kit: default widths, DC limits and cuts of each via
# ----------------------------------------------------------------------------
def read_lef(path):
    widths, limits, kinds, vias = {}, {}, {}, {}
    layer = via = via_layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif keyword == "VIA" and len(words) >= 2:
            via, vias[words[1]] = words[1], {}
        elif keyword == "END" and len(words) == 2:
            if words[1] == layer:
                layer = None
            elif words[1] == via:
                via = via_layer = None
        elif via is not None and keyword == "LAYER":
            via_layer = words[1]
        elif via is not None and keyword == "RECT" and kinds.get(via_layer) == "CUT":
            vias[via][via_layer] = vias[via].get(via_layer, 0) + 1
        elif layer is not None and keyword == "TYPE":
            kinds[layer] = words[1]
        elif layer is not None and keyword == "WIDTH" and len(words) == 3 and layer not in widths:
            widths[layer] = float(words[1])
        elif layer is not None and keyword == "DCCURRENTDENSITY":
            if words[1] != "AVERAGE":
                raise Refused(f"{path}: layer {layer} has a DCCURRENTDENSITY that is not one AVERAGE figure")
            limits[layer] = float(words[2])
    return widths, limits, kinds, vias


# ----------------------------------------------------------------------------
#  Routing of the chosen nets
# ----------------------------------------------------------------------------
def read_routing(path, wanted, kinds, vias):
    """Narrowest wire and fewest-cut via of each wanted net, from the DEF."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Refused(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(units.group(1))
    for block in re.finditer(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S):
        for definition in block.group(1).split(";"):
            words = definition.split()
            if len(words) < 2 or words[0] != "-":
                continue
            cut_layer = None
            if "+ LAYERS" in definition:
                index = words.index("LAYERS")
                cut_layer = words[index + 2]
            cuts = 1
            if "ROWCOL" in words:
                index = words.index("ROWCOL")
                cuts = int(words[index + 1]) * int(words[index + 2])
            elif "RECT" in words:
                layers = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
                cut_layers = [name for name in layers if kinds.get(name) == "CUT"]
                cut_layer, cuts = cut_layers[0], len(cut_layers)
            if cut_layer is None:
                raise Refused(f"{path}: via {words[1]} has no cut layer")
            vias[words[1]] = {cut_layer: cuts}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Refused(f"{path}: no NETS section")
    routing = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
            continue
        name = words[1].replace("\\", "")
        if "NONDEFAULTRULE" in words or "SHAPE" in words:
            raise Refused(f"{path}: net {name} has a non-default rule or shaped wires, which this check does not read")
        wires, cut_list, layer, point, index = [], [], None, None, 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, point = words[index + 1], None
                index += 2
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) >= 2 and layer is not None and values[0] != "-" and not words[index - 1] == "RECT":
                    x = point[0] if values[0] == "*" else float(values[0]) / units
                    y = point[1] if values[1] == "*" else float(values[1]) / units
                    if point is not None and (x, y) != point:
                        wires.append((layer, math.hypot(x - point[0], y - point[1])))
                    point = (x, y)
                index = close + 1
                continue
            if word == "RECT":
                close = words.index(")", index)
                index = close + 1
                continue
            if word in vias and point is not None:
                for cut_layer, cuts in vias[word].items():
                    cut_list.append((cut_layer, cuts, word))
            index += 1
        routing[name] = (wires, cut_list)
    return routing


# ----------------------------------------------------------------------------
#  Currents of one net
# ----------------------------------------------------------------------------
def currents(row):
    """Average and RMS current of each direction, and the peak, in mA."""
    rate = float(row["rate_per_s"])
    charge = (float(row["pin_pf"]) + float(row["wire_pf"])) * 1e-12 * float(row["volts"])
    # The Liberty's slew runs from 20 to 80 percent. Each edge's charge is
    # taken to flow as a triangle over the whole edge, so the pulse is
    # shorter and higher than a driver gives.
    edge = float(row["slew_ns"]) * 1e-9 / 0.6
    if edge <= 0:
        raise Refused(f"net {row['net']}: slew {row['slew_ns']} ns")
    average = charge * rate / 2
    rms = charge * math.sqrt(2 * rate / (3 * edge))
    peak = 2 * charge / edge
    return average * 1e3, rms * 1e3, math.sqrt(2) * rms * 1e3, peak * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", help="table of em_signal_nets.tcl")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--clock-nets", type=int, default=1, help="fewest clock nets that must be found")
    parser.add_argument("--signal-nets", type=int, default=100)
    parser.add_argument("--clock-target", type=float, help="share of the limit that every clock net is to stay under")
    parser.add_argument("--json")
    parser.add_argument("--run", help="the sign-off run folder that the table comes from")
    signoff_run.add_arguments(parser)
    args = parser.parse_args()

    try:
        if args.run or args.config:
            print(signoff_run.heading(args.config, args.run))
        widths, limits, kinds, vias = read_lef(args.lef)
        with open(args.nets, newline="") as handle:
            reader = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
            if reader.fieldnames != COLUMNS:
                raise Refused(f"{args.nets}: columns {reader.fieldnames}, expected {COLUMNS}")
            rows = list(reader)
        for row in rows:
            row["net"] = row["net"].replace("\\", "")
        for kind, least in (("clock", args.clock_nets), ("signal", args.signal_nets)):
            count = sum(row["kind"] == kind for row in rows)
            if count < least:
                raise Refused(f"{args.nets}: {count} {kind} nets, expected at least {least}")
        routing = read_routing(args.def_path, {row["net"] for row in rows}, kinds, vias)

        results, failed = [], 0
        for row in rows:
            name = row["net"]
            if name not in routing or not (routing[name][0] or routing[name][1]):
                raise Refused(f"net {name} has no routing in {args.def_path}")
            wires, cut_list = routing[name]
            bounds = []
            for layer, _ in wires:
                if layer not in limits or layer not in widths:
                    raise Refused(f"net {name}: layer {layer} has no width or DC limit")
                bounds.append((limits[layer] * widths[layer], f"{layer} {widths[layer]:.2f} um"))
            for cut_layer, cuts, via in cut_list:
                if cut_layer not in limits:
                    raise Refused(f"net {name}: cut layer {cut_layer} has no DC limit")
                bounds.append((limits[cut_layer] * cuts, f"{cut_layer} {cuts} cut" + ("s" if cuts > 1 else "")))
            limit = min(bound for bound, _ in bounds)
            binding = sorted({name for bound, name in bounds if bound <= limit * 1.0001})
            wires_at = [name for name in binding if "cut" not in name]
            cuts_at = [name for name in binding if "cut" in name]
            element = " / ".join(wires_at[:1] + cuts_at[:1])
            average, rms, rms_both, peak = currents(row)
            ratio = max(average, rms) / limit
            binding = "rms" if rms >= average else "average"
            results.append({"kind": row["kind"], "net": name, "driver": row["driver"], "cell": row["cell"],
                            "rate_mhz": float(row["rate_per_s"]) / 2e6,
                            "load_pf": float(row["pin_pf"]) + float(row["wire_pf"]),
                            "slew_ns": float(row["slew_ns"]), "average_ma": average, "rms_ma": rms,
                            "rms_both_ma": rms_both, "peak_ma": peak, "limit_ma": limit, "element": element,
                            "ratio": ratio, "binding": binding})

        print("limits: DCCURRENTDENSITY of the technology LEF, the SG13G2 Process Specification's figures "
              "(section 2.15) for 11 years at 105 C. The kit gives no AC, RMS or peak figure, so the larger of "
              "the average and the RMS current of each direction is held to it.")
        by_rms = sum(item["binding"] == "rms" for item in results)
        print(f"binding current: RMS on {by_rms} nets, average on {len(results) - by_rms}. The RMS current grows "
              f"with the square root of the edge rate and the average current with the rate itself.")
        print(f"{'kind':<7} {'nets':>5} {'worst':>6} {'binds':>7} {'avg mA':>8} {'rms mA':>8} {'limit':>6}  element, net")
        for kind in ("clock", "signal"):
            items = [item for item in results if item["kind"] == kind]
            worst = max(items, key=lambda item: item["ratio"])
            print(f"{kind:<7} {len(items):>5} {worst['ratio']:>6.3f} {worst['binding']:>7} {worst['average_ma']:>8.4f} "
                  f"{worst['rms_ma']:>8.4f} {worst['limit_ma']:>6.3f}  {worst['element']}, {worst['net']} "
                  f"({worst['cell']}, {worst['load_pf'] * 1e3:.1f} fF, {worst['slew_ns'] * 1e3:.0f} ps, "
                  f"{worst['rate_mhz']:.1f} MHz)")
        print()
        print(f"{'ratio':>6} {'binds':>7} {'avg mA':>8} {'rms mA':>8} {'both':>8} {'peak':>7} {'limit':>6} {'fF':>7} "
              f"{'ps':>5} {'MHz':>6}  element, net, driver")
        for item in sorted(results, key=lambda item: -item["ratio"])[:20]:
            print(f"{item['ratio']:>6.3f} {item['binding']:>7} {item['average_ma']:>8.4f} {item['rms_ma']:>8.4f} "
                  f"{item['rms_both_ma']:>8.4f} {item['peak_ma']:>7.3f} {item['limit_ma']:>6.3f} "
                  f"{item['load_pf'] * 1e3:>7.1f} {item['slew_ns'] * 1e3:>5.0f} {item['rate_mhz']:>6.1f}  "
                  f"{item['element']}, {item['net']}, {item['cell']}")
        print()
        over = [item for item in results if item["ratio"] > 1.0]
        for item in sorted(over, key=lambda item: -item["ratio"])[:LISTED]:
            print(f"FAIL em_signal: {item['kind']} net {item['net']} {item['ratio']:.3f} of the limit, "
                  f"{max(item['average_ma'], item['rms_ma']):.4f} mA {item['binding']} in {item['element']}")
        if args.json:
            pathlib.Path(args.json).write_text(json.dumps(results, indent=1) + "\n")
        if over:
            print(f"FAIL em_signal: {len(over)} nets over the kit's DC limit")
            return 1
        worst = max(results, key=lambda item: item["ratio"])
        if args.clock_target is not None:
            above = sorted((item for item in results if item["kind"] == "clock" and item["ratio"] > args.clock_target),
                           key=lambda item: -item["ratio"])
            for item in above:
                print(f"above target: clock net {item['net']} {item['ratio']:.3f} of the limit, "
                      f"{max(item['average_ma'], item['rms_ma']):.4f} mA {item['binding']} in {item['element']}, "
                      f"driven by {item['cell']} into {item['load_pf'] * 1e3:.1f} fF at {item['slew_ns'] * 1e3:.0f} ps")
            print(f"clock target: {len(above) or 'no'} clock net{'' if len(above) == 1 else 's'} above "
                  f"{args.clock_target:.2f} of the limit")
        print(f"PASS em_signal: worst {worst['ratio']:.3f} of the limit ({worst['binding']} current, "
              f"{worst['kind']} net {worst['net']}) over {len(results)} nets")
        return 0
    except (Refused, OSError, ValueError, signoff_run.WrongRun) as error:
        print(f"FAIL em_signal: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
