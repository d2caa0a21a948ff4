# ============================================================================
#  power_modes.py      Sign-off power by mode, corner and workload
# ============================================================================
import argparse
import json
import pathlib
import re
import sys

import signoff_run

GROUPS = (
    ("power_mw", "total"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "memories"),
    ("leakage_power_mw", "leakage"),
)
OPENSTA_GROUPS = ("Total", "Clock", "Sequential", "Combinational", "Macro")
ANNOTATED = re.compile(r"^pins (\d+) annotated (\d+)$", re.M)
FLOPS = re.compile(r"^scan flops (\d+), toggling (\d+), never toggling (\d+), not in the activity (\d+)$", re.M)
RATES = re.compile(r"^toggles per cycle of a scan flop: .*$", re.M)
WINDOW = re.compile(r"^window .* shift cycles at 40 ns$", re.M)


class Missing(Exception):
    pass


def row(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        raise Missing(f"{path}: the power check did not pass ({check.get('status')})")
    text = ""
    for item in check.get("items", []):
        if item.get("name") == "total":
            text = item.get("text", "")
    if " on the run " not in text:
        raise Missing(f"{path}: no total item naming the run")
    values = []
    for key, title in GROUPS:
        value = report.get("figures", {}).get(key, {}).get("value") \
            if isinstance(report.get("figures", {}).get(key), dict) else report.get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            raise Missing(f"{path}: no figure {key}")
        values.append(float(value))
    return "sign-off", text.split(" on the run ", 1)[1], values


# ----------------------------------------------------------------------------
#  Scan shift from the own chain simulation
# ----------------------------------------------------------------------------
def shift_row(activity_path, log_path, power_path):
    try:
        activity = pathlib.Path(activity_path).read_text()
        log = pathlib.Path(log_path).read_text()
        power = json.loads(pathlib.Path(power_path).read_text())
    except (OSError, ValueError) as error:
        raise Missing(str(error))
    if not re.search(r"^PASS shift_activity:", activity, re.M):
        raise Missing(f"{activity_path}: the chain simulation's activity did not pass")
    flops, rates, window = FLOPS.search(activity), RATES.search(activity), WINDOW.search(activity)
    if not flops or not rates or not window:
        raise Missing(f"{activity_path}: no count of toggling scan flops")
    total, toggling = int(flops.group(1)), int(flops.group(2))
    if total == 0 or toggling != total:
        raise Missing(f"{activity_path}: {toggling} of {total} scan flops toggle")
    annotated = ANNOTATED.search(log)
    if "SCRIPT FINISHED" not in log or not annotated:
        raise Missing(f"{log_path}: the shift power run did not finish")
    try:
        watts = [float(power[group]["total"]) for group in OPENSTA_GROUPS]
        leakage = float(power["Total"]["leakage"])
    except (KeyError, TypeError, ValueError):
        raise Missing(f"{power_path}: no power by group")
    values = [value * 1e3 for value in watts] + [leakage * 1e3]
    lines = [f"shift activity: {window.group(0)}, {toggling} of {total} scan flops toggling",
             f"shift activity: {rates.group(0)}",
             f"shift activity: {annotated.group(2)} of {annotated.group(1)} pins annotated"]
    return ("own", "chain simulation, mode shift, corner typ_1p20V_25C", values), lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each power run, the configuration's own first")
    parser.add_argument("--run", help="the configuration's sign-off run folder")
    signoff_run.add_arguments(parser)
    parser.add_argument("--shift-activity", help="report of shift_activity.py")
    parser.add_argument("--shift-log", help="log of shift_power.tcl")
    parser.add_argument("--shift-power", help="power by group of shift_power.tcl")
    args = parser.parse_args()
    shift = (args.shift_activity, args.shift_log, args.shift_power)
    try:
        if args.run or args.config:
            print(signoff_run.heading(args.config, args.run))
        rows = [row(path) for path in args.reports]
        if args.config:
            for path in args.reports[1:]:
                signoff_run.same_database(args.config, path)
        notes = []
        if any(shift):
            if not all(shift):
                raise Missing("the shift's activity, log and power must all be given")
            own, notes = shift_row(*shift)
            rows.append(own)
    except (Missing, signoff_run.WrongRun) as error:
        print(f"FAIL power_modes: {error}")
        return 1
    print(f"{'figure':<9} {'run, mode, corner':<66}" + "".join(f"{title:>14}" for _, title in GROUPS))
    for source, what, values in rows:
        print(f"{source:<9} {what:<66}" + "".join(f"{value:14.3f}" for value in values))
    for line in notes:
        print(line)
    if notes:
        print("The own shift figure is OpenSTA's on the chain simulation's activity, with the sign-off run's "
              "Liberty and typical parasitics. The sign-off's shift figure comes from the bench's test_mode run, "
              "which holds scan_en low and shifts no chain.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
