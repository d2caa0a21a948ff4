# ============================================================================
#  power_modes.py      Sign-off power by mode, corner and workload
# ============================================================================
import argparse
import json
import pathlib
import sys

GROUPS = (
    ("power_mw", "total"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "memories"),
    ("leakage_power_mw", "leakage"),
)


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
    return text.split(" on the run ", 1)[1], values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each power run")
    args = parser.parse_args()
    try:
        rows = [row(path) for path in args.reports]
    except Missing as error:
        print(f"FAIL power_modes: {error}")
        return 1
    print(f"{'run, mode, corner':<52}" + "".join(f"{title:>14}" for _, title in GROUPS))
    for what, values in rows:
        print(f"{what:<52}" + "".join(f"{value:14.3f}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
