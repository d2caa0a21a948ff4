# ============================================================================
#  clock_current_ratio.py  Routed clock current against the tree estimate
# ============================================================================
import argparse
import csv
import json
import sys

ESTIMATE_COLUMNS = ["net", "cell", "load_pf", "slew_ns", "current_ma"]
PERCENTILES = [50, 90, 95, 99, 100]
TARGET = 0.9
RATE_TOLERANCE = 0.005
LISTED = 15


class Refused(Exception):
    pass


def percentile(values, share):
    values = sorted(values)
    position = (len(values) - 1) * share / 100
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------
def read_estimate(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        if reader.fieldnames != ESTIMATE_COLUMNS:
            raise Refused(f"{path}: columns {reader.fieldnames}, expected {ESTIMATE_COLUMNS}")
        table = {}
        for row in reader:
            name = row["net"].replace("\\", "")
            table[name] = {"cell": row["cell"], "load_pf": float(row["load_pf"]),
                           "slew_ns": float(row["slew_ns"]), "current_ma": float(row["current_ma"])}
    if not table:
        raise Refused(f"{path}: no clock nets")
    return table


def read_routed(path):
    with open(path) as handle:
        items = [item for item in json.load(handle) if item["kind"] == "clock"]
    if not items:
        raise Refused(f"{path}: no clock nets")
    return {item["net"]: item for item in items}


# ----------------------------------------------------------------------------
#  Ratio of each net and its parts
# ----------------------------------------------------------------------------
# The current goes as the charge over the root of the edge time, times the
# root of the rate. The rate's part is what is left once load and slew are
# divided out. It is below one on a gated net, whose routed rate is the
# workload's, and on a net that the estimate timed at a faster clock.
def compare(estimate, routed):
    rows = []
    for name, item in routed.items():
        if name not in estimate or item["rms_ma"] <= 0:
            continue
        guess = estimate[name]
        if guess["current_ma"] <= 0 or guess["load_pf"] <= 0 or guess["slew_ns"] <= 0:
            raise Refused(f"net {name}: estimate {guess}")
        ratio = item["rms_ma"] / guess["current_ma"]
        load = item["load_pf"] / guess["load_pf"]
        slew = (guess["slew_ns"] / item["slew_ns"]) ** 0.5
        rows.append({"net": name, "cell": guess["cell"], "routed_cell": item["cell"],
                     "estimate_ma": guess["current_ma"], "routed_ma": item["rms_ma"],
                     "share": item["ratio"], "ratio": ratio, "load": load, "slew": slew,
                     "rate": ratio / (load * slew)})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="clock net estimate of the tree stage (7_clock_current.tsv)")
    parser.add_argument("routed", help="results of em_signal.py (--json)")
    parser.add_argument("--percentile", type=float, default=100, help="ratio that sets the threshold")
    args = parser.parse_args()

    try:
        estimate = read_estimate(args.estimate)
        routed = read_routed(args.routed)
        rows = compare(estimate, routed)
        if not rows:
            raise Refused("no clock net is in both tables")
        ports = sorted(name for name, item in routed.items() if item["cell"] == "port")
        held = sorted(name for name, item in routed.items() if item["rms_ma"] <= 0)
        missing = sorted(name for name, item in routed.items()
                         if name not in estimate and item["cell"] != "port" and item["rms_ma"] > 0)

        print(f"clock nets: {len(routed)} routed, {len(rows)} compared, {len(ports)} driven by ports, "
              f"{len(held)} held still, {len(missing)} not estimated")
        if missing:
            print(f"not estimated: {' '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
        print()

        # Distribution by group
        free = [row for row in rows if row["rate"] > 0.95]

        # On a free-running net the routed rate equals the estimate's. A
        # median away from one means that the tree stage read another
        # grade's period than the routed run, so the ratio would be off by
        # the root of the two rates.
        if free:
            middle = percentile([row["rate"] for row in free], 50)
            if abs(middle - 1.0) > RATE_TOLERANCE:
                raise Refused(f"the full-rate nets switch {middle ** 2:.3f} times as often routed as estimated, "
                              f"so the estimate and the routed run were timed at different clock periods")
        groups = [("every net", rows), ("full rate", free), ("lower rate", [row for row in rows if row["rate"] <= 0.95])]
        for cell in sorted({row["cell"] for row in free}):
            groups.append((f"full rate {cell.replace('sg13g2_', '')}", [row for row in free if row["cell"] == cell]))
        heading = " ".join(f"{'max' if share == 100 else f'p{share:g}':>6}" for share in PERCENTILES)
        print(f"{'routed / estimate':<24} {'nets':>5} {heading}  largest")
        for label, items in groups:
            if not items:
                continue
            values = [row["ratio"] for row in items]
            worst = max(items, key=lambda row: row["ratio"])
            figures = " ".join(f"{percentile(values, share):>6.3f}" for share in PERCENTILES)
            print(f"{label:<24} {len(items):>5} {figures}  {worst['net']}")
        print()

        print(f"{'ratio':>6} {'load':>6} {'slew':>6} {'rate':>6} {'est mA':>7} {'rte mA':>7} {'limit':>6}  "
              f"net, estimated cell, routed cell")
        for row in sorted(rows, key=lambda row: -row["ratio"])[:LISTED]:
            print(f"{row['ratio']:>6.3f} {row['load']:>6.3f} {row['slew']:>6.3f} {row['rate']:>6.3f} "
                  f"{row['estimate_ma']:>7.4f} {row['routed_ma']:>7.4f} {row['share']:>6.3f}  "
                  f"{row['net']}, {row['cell']}, {row['routed_cell']}")
        print()

        ratio = percentile([row["ratio"] for row in free or rows], args.percentile)
        print(f"threshold: {TARGET} / {ratio:.3f} = {TARGET / ratio:.3f} of the limit "
              f"(full-rate nets, {'max' if args.percentile == 100 else f'p{args.percentile:g}'})")
        return 0
    except (Refused, OSError, ValueError, KeyError) as error:
        print(f"FAIL clock_current_ratio: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
