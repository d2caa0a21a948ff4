# ============================================================================
#  timing_excerpt.py   Worst sign-off paths per mode and corner
# ============================================================================
import argparse
import pathlib
import re
import sys

import signoff_run

PATH_START = re.compile(r"^Startpoint: (\S+)(?: (\(.*\)))?")
ENDPOINT = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?")
CLOCKED = re.compile(r"clocked by (\S+?)\)?$")
CHECK = re.compile(r"^\((.*) check against (.*)\)$")
GROUP = re.compile(r"^Path Group: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    current = None
    pending = None
    for line in report.read_text().splitlines():
        match = PATH_START.match(line)
        if match:
            current = {"start": match.group(1), "launch": "", "end": "", "capture": "", "group": ""}
            pending = "start"
            if match.group(2):
                clock = CLOCKED.search(match.group(2))
                current["launch"] = clock.group(1) if clock else ""
                pending = None
            continue
        if current is None:
            continue
        match = ENDPOINT.match(line)
        if match:
            current["end"] = match.group(1)
            pending = "end"
            if match.group(2):
                check = CHECK.match("(" + match.group(2) + ")")
                clock = CLOCKED.search(match.group(2) + ")")
                current["capture"] = check.group(2) if check else clock.group(1) if clock else match.group(2)
                pending = None
            continue
        stripped = line.strip()
        if pending and stripped.startswith("("):
            clock = CLOCKED.search(stripped)
            check = CHECK.match(stripped)
            if pending == "start" and clock:
                current["launch"] = clock.group(1)
            elif pending == "end":
                current["capture"] = clock.group(1) if clock else check.group(2) if check else stripped.strip("()")
            pending = None
            continue
        match = GROUP.match(line)
        if match:
            current["group"] = match.group(1)
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run folder")
    parser.add_argument("--count", type=int, default=3)
    signoff_run.add_arguments(parser)
    args = parser.parse_args()

    try:
        print(signoff_run.heading(args.config, args.run))
    except signoff_run.WrongRun as error:
        print(f"FAIL timing_excerpt: {error}")
        return 1
    root = pathlib.Path(args.run) / "timing"
    if not root.is_dir():
        print(f"FAIL timing_excerpt: no folder {root}")
        return 1
    found = 0
    for mode in sorted(path.name for path in root.iterdir() if path.is_dir()):
        for corner_dir in sorted((root / mode).iterdir()):
            for kind in ("setup", "hold"):
                report = corner_dir / f"{kind}.rpt"
                if not report.exists():
                    continue
                paths = read_paths(report)
                if not paths:
                    print(f"timing_excerpt: no path read from {report}", file=sys.stderr)
                    return 1
                found += 1
                print(f"{mode} {corner_dir.name} {kind}")
                for path in sorted(paths, key=lambda item: item["slack"])[:args.count]:
                    print(f"  {path['slack']:+.3f}  {path['group']:<12} {path['start']} ({path['launch']})"
                          f" -> {path['end']} ({path['capture']})")
    if found == 0:
        print(f"timing_excerpt: no setup or hold report under {root}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
