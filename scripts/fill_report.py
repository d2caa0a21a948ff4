# ============================================================================
#  fill_report.py      Capacitance and slack of the tile under chip fill
# ============================================================================
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="folder of the fill-timing run")
parser.add_argument("--grade", required=True, help="speed grade that the sessions timed, such as '125 MHz'")
parser.add_argument("--constraints", required=True, help="the grade's SDC of each mode, with {mode} in the name")
parser.add_argument("--timing", required=True, help="folder of the grade's timing sessions")
parser.add_argument("--slacks", required=True, help="slack table, one line a session")
parser.add_argument("--source", required=True, help="run and database that were filled")
bar = parser.add_mutually_exclusive_group(required=True)
bar.add_argument("--setup-min", type=float, help="least setup slack at the slow corner, ns")
bar.add_argument("--setup-above", type=float, help="setup slack at the slow corner must exceed this, ns")
parser.add_argument("--hold-min", type=float, required=True, help="least hold slack at every corner, ns")
parser.add_argument("--guard", help="fill guard that the fill kept clear of")
args = parser.parse_args()

work = pathlib.Path(args.work)
if args.setup_min is not None:
    setup_bar = f"at least {args.setup_min:+.2f}"
else:
    setup_bar = f"above {args.setup_above:+.2f}"


def setup_met(slack):
    if args.setup_min is not None:
        return slack >= args.setup_min
    return slack > args.setup_above


modes = ["func", "shift", "bist"]
corners = ["slow", "fast"]
variants = ["plain", "filled"]
failures = []


def fail(text):
    failures.append(text)


# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------
# Total capacitance of each net in fF, by its name as the timer prints it
def spef_caps(path):
    caps = {}
    names = {}
    unit = None
    section = None
    try:
        handle = open(path)
    except OSError:
        fail(f"no parasitics {path}")
        return caps
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                name = names.get(words[1], words[1])
                caps[name.replace("\\", "")] = float(words[2]) * unit
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if unit is None or not caps:
        fail(f"{path} holds no unit or no net")
    return caps


caps = {(corner, variant): spef_caps(work / f"{variant}_{corner}.spef")
        for corner in corners for variant in variants}

# ----------------------------------------------------------------------------
#  Nets that each session lists
# ----------------------------------------------------------------------------
clock_nets = set()
latency = {}
path_nets = {corner: {"setup": set(), "hold": set()} for corner in corners}
limit_nets = {corner: set() for corner in corners}
for mode in modes:
    for corner in corners:
        for variant in variants:
            path = pathlib.Path(args.timing) / f"{mode}_{corner}_{variant}.nets"
            if not path.exists():
                fail(f"no session output {path}")
                continue
            lines = path.read_text().splitlines()
            if not lines or lines[-1] != "end":
                fail(f"{path} ends early")
                continue
            constraints = pathlib.Path(args.constraints.format(mode=mode)).name
            if lines[0].split()[-1:] != [constraints]:
                fail(f"{path} was not timed at {constraints}")
            listed = {}
            kinds = {"setup": 0, "hold": 0}
            for line in lines:
                words = line.split()
                if not words:
                    fail(f"{path}: empty line")
                elif words[0] == "clock_net":
                    clock_nets.add(words[1].replace("\\", ""))
                elif words[0] == "path_net":
                    kinds[words[1]] += 1
                    if variant == "plain":
                        names = re.findall(r"\{([^}]*)\}|(\S+)", line.split(None, 3)[3] if len(words) > 3 else "")
                        path_nets[corner][words[1]] |= {(a or b).replace("\\", "") for a, b in names}
                elif words[0] == "limit_net":
                    limit_nets[corner].add(words[3].replace("\\", ""))
                elif words[0] == "latency":
                    latency[(mode, corner, variant, words[1])] = (float(words[2]), float(words[3]))
                elif words[0] == "limit_pins":
                    listed[words[1]] = int(words[2])
                elif words[0] not in ("session", "end", "guard_paths"):
                    fail(f"{path}: unknown line '{line[:80]}'")
            for check in ("max_slew", "max_capacitance"):
                if listed.get(check, 0) == 0:
                    fail(f"{path}: no pin listed for {check}")
            for kind, count in kinds.items():
                if count == 0:
                    fail(f"{path}: no {kind} path")
if not clock_nets:
    fail("no clock net listed")


def increases(corner, nets):
    plain = caps[(corner, "plain")]
    filled = caps[(corner, "filled")]
    found = []
    missing = 0
    for net in nets:
        if net in plain and net in filled and plain[net] > 0:
            found.append((100.0 * (filled[net] - plain[net]) / plain[net], net))
        else:
            missing += 1
    return sorted(found), missing


def percentile(values, share):
    return values[min(len(values) - 1, int(round(share * (len(values) - 1))))]


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
print(f"# fill_report.py on {args.source}, {args.grade} grade ({args.constraints.format(mode='{func,shift,bist}')})")
print("# The project's own measure: extraction and timing sessions of this flow, not a sign-off figure.")
print()
if args.guard:
    lines = pathlib.Path(args.guard).read_text().splitlines()
    nets = [line.split()[1] for line in lines if line.startswith("nets ")]
    if not nets:
        fail(f"{args.guard} holds no nets line")
    print(f"Fill guard {args.guard}, {nets[0] if nets else 'no'} nets")
    print("\n".join(line for line in lines[:3] if line.startswith("#")))
else:
    print("No fill guard: the tile is filled over every net")
print()
rules = work / "fill_rules.rpt"
placed = work / "fill_tile.log"
if rules.exists() and placed.exists():
    print("Fill rules over the tile (um)")
    print()
    print("\n".join(line for line in rules.read_text().splitlines() if not line.startswith("# generated")))
    print()
    for line in placed.read_text().splitlines():
        if re.search(r"FLW-018[16]", line):
            print(line.split("] ", 1)[1])
    print()
else:
    fail(f"no {rules} or {placed}")

density = work / "density.rpt"
if density.exists() and "FAIL" not in density.read_text():
    print("Metal density of the tile, without and with fill")
    print()
    print(density.read_text().split("\n", 1)[1].rstrip())
else:
    fail(f"no density report {density}, or it failed")
print()

# A clock net that gained capacitance, the root and the largest rise
print("Clock nets, total capacitance (fF) without and with fill")
print()
print(f"{'net':<34} {'corner':<6} {'plain':>9} {'filled':>9} {'rise':>8}")
for corner in corners:
    found, missing = increases(corner, clock_nets)
    if not found:
        fail(f"no clock net capacitance at {corner}")
        continue
    widest = max(found, key=lambda item: caps[(corner, "filled")][item[1]] - caps[(corner, "plain")][item[1]])
    largest = max(found)
    shown = []
    for _, net in (widest, largest):
        if net in shown:
            continue
        shown.append(net)
        before = caps[(corner, "plain")][net]
        after = caps[(corner, "filled")][net]
        print(f"{net:<34} {corner:<6} {before:>9.2f} {after:>9.2f} {100 * (after - before) / before:>+7.1f}%")
print()

print("Clock arrival at the registers in the func mode (ns), mean and latest")
print()
print(f"{'clock':<8} {'corner':<6} {'mean plain':>11} {'filled':>8} {'latest plain':>13} {'filled':>8}")
for clock in ("clk", "axi_clk"):
    for corner in corners:
        rows = [latency.get(("func", corner, variant, clock)) for variant in variants]
        if None in rows:
            fail(f"no clock arrival of {clock} at {corner}")
            continue
        (mean, latest), (mean_fill, latest_fill) = rows
        print(f"{clock:<8} {corner:<6} {mean:>11.4f} {mean_fill:>8.4f} {latest:>13.4f} {latest_fill:>8.4f}")
print()

print("Capacitance rise with fill, percent of each net's own")
print()
print(f"{'nets':<44} {'corner':<6} {'count':>6} {'median':>8} {'95th':>8} {'max':>8}")
groups = [("clock nets", corner, clock_nets) for corner in corners]
groups += [("worst 200 setup paths, every mode", corner, path_nets[corner]["setup"]) for corner in corners]
groups += [("worst 200 hold paths, every mode", corner, path_nets[corner]["hold"]) for corner in corners]
groups += [("at half a slew or load limit or more", corner, limit_nets[corner]) for corner in corners]
for title, corner, nets in groups:
    found, missing = increases(corner, nets)
    if missing:
        fail(f"{missing} of {len(nets)} {title} at {corner} have no extracted capacitance")
    if not found:
        fail(f"no {title} at {corner}")
        continue
    values = [value for value, _ in found]
    print(f"{title:<44} {corner:<6} {len(values):>6} {percentile(values, 0.5):>+7.2f}% "
          f"{percentile(values, 0.95):>+7.2f}% {values[-1]:>+7.2f}%")
print()

# ----------------------------------------------------------------------------
#  Slack
# ----------------------------------------------------------------------------
pattern = re.compile(r"^(\w+)\s+(\w+)\s+(\w+)\s+setup\s+([-+]?\d+\.\d+)\s+hold\s+([-+]?\d+\.\d+)"
                     r"\s+slew\s+(\d+)\s+capacitance\s+(\d+)$")
table = {}
for number, line in enumerate(pathlib.Path(args.slacks).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    match = pattern.match(line.strip())
    if not match or match.group(1) not in modes or match.group(2) not in corners or match.group(3) not in variants:
        fail(f"{args.slacks}:{number}: unparsed line '{line.strip()}'")
        continue
    key = match.group(1, 2, 3)
    if key in table:
        fail(f"{args.slacks}:{number}: second line for {' '.join(key)}")
    table[key] = [float(match.group(4)), float(match.group(5)), int(match.group(6)), int(match.group(7))]

print(f"Worst slack of each mode and corner (ns) at the {args.grade} grade, one timing session each")
print()
print(f"{'mode':<6} {'corner':<6} {'setup plain':>12} {'filled':>8} {'change':>8} "
      f"{'hold plain':>11} {'filled':>8} {'change':>8} {'slew/load misses':>17}")
for mode in modes:
    for corner in corners:
        rows = [table.get((mode, corner, variant)) for variant in variants]
        for variant, row in zip(variants, rows):
            if row is None:
                fail(f"no slack for {mode} {corner} {variant}")
        if None in rows:
            continue
        (setup, hold, slew, load), (setup_fill, hold_fill, slew_fill, load_fill) = rows
        print(f"{mode:<6} {corner:<6} {setup:>+12.4f} {setup_fill:>+8.4f} {setup_fill - setup:>+8.4f} "
              f"{hold:>+11.4f} {hold_fill:>+8.4f} {hold_fill - hold:>+8.4f} {slew_fill + load_fill:>17d}")
        if corner == "slow" and not setup_met(setup_fill):
            fail(f"setup {setup_fill:+.4f} ns in {mode} at the slow corner with fill, not {setup_bar}")
        if hold_fill < args.hold_min:
            fail(f"hold {hold_fill:+.4f} ns in {mode} at the {corner} corner with fill, under {args.hold_min:+.2f}")
        if slew_fill + load_fill > slew + load:
            fail(f"{slew_fill + load_fill - slew - load} more slew or load misses in {mode} at {corner} with fill")
print()

for line in failures:
    print(f"FAIL fill_timing: {args.grade} grade, {line}")
if failures:
    sys.exit(1)
print(f"PASS fill_timing: {args.grade} grade, setup {setup_bar} ns at the slow corner and hold at least "
      f"{args.hold_min:+.2f} ns at both corners in every mode with fill")
