# ============================================================================
#  power_excerpt.py    Sign-off power by group, slack per mode
# ============================================================================
import argparse
import json
import pathlib
import re
import sys

import signoff_run

GROUPS = (
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "memories"),
    ("pad_power_mw", "pads"),
)
COMPONENTS = (
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
)
SLACK_ITEM = re.compile(r"^(setup|hold)/([^/]+)/([^/]+)$")
ITEM_PATH = re.compile(r"^\S+ ns \([^)]*\), (.*)$")


class Missing(Exception):
    pass


def figure(figures, key):
    value = figures.get(key)
    if not isinstance(value, (int, float)):
        raise Missing(f"no figure {key}")
    return float(value)


def item_text(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise Missing(f"no item {name} in the {check} check")


def power_table(report):
    figures = report.get("figures", {})
    total = figure(figures, "power_mw")
    if total <= 0:
        raise Missing(f"total power is {total} mW")

    print(f"Power: {item_text(report, 'power', 'total')}")
    print()
    print(f"{'group':<16} {'mW':>9} {'share':>7}")
    for rows in (GROUPS, COMPONENTS):
        for key, title in rows:
            value = figure(figures, key)
            print(f"{title:<16} {value:9.3f} {100 * value / total:6.1f}%")
        print(f"{'total':<16} {total:9.3f} {100.0:6.1f}%")
        print()


def slack_table(report):
    figures = report.get("figures", {})
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    paths = {}
    scenes = {}
    for item in items:
        match = SLACK_ITEM.match(item.get("name", ""))
        if match:
            check, mode, corner = match.groups()
            text = ITEM_PATH.match(item.get("text", ""))
            paths[check, mode, corner] = text.group(1) if text else item.get("text", "")
            scenes[mode, corner] = True
    if not scenes:
        raise Missing("no setup or hold item in the slack check")

    print(f"{'mode':<6} {'corner':<16} {'check':<5} {'slack ns':>9}  worst path")
    for mode, corner in scenes:
        for check in ("setup", "hold"):
            slack = figure(figures, f"{check}_slack_{mode}_{corner}_ns")
            print(f"{mode:<6} {corner:<16} {check:<5} {slack:+9.3f}  {paths.get((check, mode, corner), '-')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    signoff_run.add_arguments(parser)
    args = parser.parse_args()

    path = pathlib.Path(args.report)
    if args.config:
        try:
            print(signoff_run.heading(args.config, str(path.parent)))
        except signoff_run.WrongRun as error:
            print(f"FAIL power_excerpt: {error}")
            return 1
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL power_excerpt: {path} cannot be read ({error})")
        return 1

    print(f"Sign-off run {report.get('name', '?')}, verdict {report.get('verdict', '?')}")
    print()
    try:
        power_table(report)
        slack_table(report)
    except Missing as error:
        print(f"FAIL power_excerpt: {error} in {path}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
