# ============================================================================
#  path_classes.py     Setup paths grouped by launching and capturing register
# ============================================================================
import argparse
import collections
import pathlib
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v] (\S+) \((\S+)\)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
GROUP_INDEX = re.compile(r"\[\d+\]")
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_")


def fail(message):
    print(f"FAIL path_classes: {message}")
    sys.exit(1)


def register_group(name):
    instance = name.rsplit("/", 1)[0]
    instance = GROUP_INDEX.sub("", instance)
    return instance[:-4] if instance.endswith("_reg") else instance


def read_paths(report):
    paths = []
    current = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "points": [], "section": "launch"}
            continue
        if current is None:
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
            continue
        if "data arrival time" in line:
            current["section"] = "capture"
            continue
        match = POINT.match(line)
        if match:
            fanout, _, _, delay, time, pin, cell = match.groups()
            current["points"].append({"section": current["section"], "fanout": int(fanout) if fanout else 0,
                                      "delay": float(delay), "time": float(time), "pin": pin, "cell": cell,
                                      "output": fanout is not None})
            continue
        if "clock clk (rise edge)" in line and current["section"] == "capture":
            current["period"] = float(line.split()[0])
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
            continue
        if current and line.strip() and not line.startswith(("-", "Fanout", " ", "Path", "(")) and \
                not line.startswith(("Startpoint", "Endpoint")):
            fail(f"{report}:{number}: unparsed line")
    if current is not None:
        fail(f"{report}: the last path has no slack")
    return paths


def describe(path):
    start_pin = path["start"]
    launch = [point for point in path["points"] if point["section"] == "launch"]
    capture = [point for point in path["points"] if point["section"] == "capture"]
    clock_pin = next((index for index, point in enumerate(launch)
                      if point["pin"].startswith(start_pin + "/") and not point["output"]), None)
    if clock_pin is None:
        clock_pin = next((index for index, point in enumerate(launch)
                          if point["pin"] == start_pin or point["pin"].startswith(start_pin + "/")), None)
    if clock_pin is None:
        fail(f"no launch pin for {start_pin}")
    launch_clock = launch[clock_pin]["time"] if "/" in launch[clock_pin]["pin"] and not launch[clock_pin]["output"] else 0.0
    data = launch[clock_pin + 1:] if launch_clock else launch[clock_pin:]
    outputs = [point for point in data if point["output"]]
    cells = outputs[1:] if launch_clock else outputs
    capture_clock = capture[-1]["time"] - path.get("period", 0.0) if capture else 0.0
    return {
        "slack": path["slack"],
        "start": register_group(start_pin),
        "end": register_group(path["end"]),
        "levels": sum(1 for point in cells if not point["cell"].startswith(BUFFERS)),
        "buffers": sum(1 for point in cells if point["cell"].startswith(BUFFERS)),
        "cell": sum(point["delay"] for point in outputs),
        "wire": sum(point["delay"] for point in data if not point["output"]),
        "fanout": max((point["fanout"] for point in outputs), default=0),
        "launch": launch_clock,
        "capture": capture_clock,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    if not arguments.report.is_file():
        fail(f"no {arguments.report}")
    paths = [describe(path) for path in read_paths(arguments.report)]
    if not paths:
        fail(f"{arguments.report}: no path")

    classes = collections.defaultdict(list)
    for path in paths:
        classes[(path["start"], path["end"])].append(path)
    print(f"{arguments.label} {len(paths)} endpoints, {len(classes)} classes, "
          f"worst {min(path['slack'] for path in paths):.3f} ns")
    print(f"{'worst':>7} {'ends':>4} {'lvl':>3} {'buf':>3} {'cell':>6} {'wire':>6} {'fo':>3} "
          f"{'launch':>6} {'capt':>6}  from -> to")
    for key, members in sorted(classes.items(), key=lambda item: min(path["slack"] for path in item[1])):
        worst = min(members, key=lambda path: path["slack"])
        print(f"{worst['slack']:7.3f} {len(members):4d} {worst['levels']:3d} {worst['buffers']:3d} "
              f"{worst['cell']:6.3f} {worst['wire']:6.3f} {worst['fanout']:3d} "
              f"{worst['launch']:6.3f} {worst['capture']:6.3f}  {key[0]} -> {key[1]}")


if __name__ == "__main__":
    main()
