# ============================================================================
#  fill_loss.py        Largest setup loss of one endpoint under fill
# ============================================================================
import argparse
import math
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="folder of a fill-timing run made without a guard")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
parser.add_argument("--constraints", required=True, help="the guard's SDC of each mode, with {mode} in the name")
parser.add_argument("--bar", type=float, required=True, help="setup bar with fill that the guard serves, ns")
parser.add_argument("--bound", type=float, required=True, help="the guard's slack bound in force, ns")
parser.add_argument("--window", type=float, required=True, help="slack under which endpoints were listed, ns")
args = parser.parse_args()

work = pathlib.Path(args.work)
failures = []


def read(path, sdc):
    slacks = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        failures.append(f"{path}: {error}")
        return slacks
    if not lines or lines[-1] != "end":
        failures.append(f"{path} ends early")
        return slacks
    if lines[0].split()[3:4] != [pathlib.Path(sdc).name]:
        failures.append(f"{path} was not timed at {pathlib.Path(sdc).name}")
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        try:
            slacks[words[1]] = float(words[0])
        except (IndexError, ValueError):
            failures.append(f"{path}:{number}: unparsed line")
    if not slacks:
        failures.append(f"{path}: no endpoint under {args.window} ns")
    return slacks


log = work / "fill_tile.log"
if not log.is_file():
    failures.append(f"no {log}")
elif "FLW-0186" in log.read_text():
    failures.append(f"{log}: the fill kept clear of a guard, so the loss would read low")

print(f"# fill_loss.py on {work}, slow corner, endpoints under {args.window:+.2f} ns")
print()
print(f"{'mode':<6} {'endpoints':>9} {'median':>8} {'99th':>8} {'largest':>8}  {'plain':>8} {'filled':>8}  endpoint")
largest = None
for mode in args.modes:
    sdc = args.constraints.format(mode=mode)
    plain = read(work / "loss" / f"{mode}_plain.slack", sdc)
    filled = read(work / "loss" / f"{mode}_filled.slack", sdc)
    losses = sorted((plain[end] - filled[end], end) for end in plain if end in filled)
    if not losses:
        failures.append(f"no endpoint of {mode} in both sessions")
        continue

    # An endpoint above the window without fill and under it with fill lost
    # at least its filled slack's distance to the window
    unseen = [end for end in filled if end not in plain]
    for end in unseen:
        losses.append((args.window - filled[end], end + " (at least)"))
    losses.sort()
    loss, end = losses[-1]
    values = [value for value, _ in losses]
    median = values[len(values) // 2]
    ninety_nine = values[min(len(values) - 1, int(round(0.99 * (len(values) - 1))))]
    name = end.split(" ")[0]
    print(f"{mode:<6} {len(losses):>9} {median:>+8.4f} {ninety_nine:>+8.4f} {loss:>+8.4f}  "
          f"{plain.get(name, math.nan):>+8.4f} {filled[name]:>+8.4f}  {end}")
    if largest is None or loss > largest[0]:
        largest = (loss, mode, end)
print()

if largest is not None:
    loss, mode, end = largest
    needed = math.ceil(100 * (args.bar + loss) - 1e-6) / 100
    print(f"largest loss {loss:.4f} ns ({mode}, {end}), so the guard's bound is the bar {args.bar:+.2f} ns "
          f"plus the loss, {needed:.2f} ns; the bound in force is {args.bound:.2f} ns")
    if args.bar + loss > args.window:
        failures.append(f"the bound {args.bar + loss:.3f} ns lies above the {args.window} ns window of the sessions")
    if args.bound < args.bar + loss - 1e-9:
        failures.append(f"the guard's bound {args.bound:.2f} ns is under the bar {args.bar:+.2f} ns plus the "
                        f"largest loss {loss:.4f} ns")
for line in failures:
    print(f"FAIL fill_loss: {line}")
if failures:
    sys.exit(1)
print(f"PASS fill_loss: the guard's bound {args.bound:.2f} ns covers the bar and the largest loss")
