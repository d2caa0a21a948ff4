# ============================================================================
#  shift_activity.py   Activity of the eight chains shifting, for power
# ============================================================================
import argparse
import os
import random
import re
import shutil
import sys

import scan_shift

WINDOW = 1024
SEED = 2
SHIFT_PERIOD_NS = 40.0
SCOPE = ("scan_shift_tb", "dut")
STATES = ("T0", "T1", "TX", "TZ", "TC")
LISTED = 5


class Refused(Exception):
    pass


# ----------------------------------------------------------------------------
#  SAIF
# ----------------------------------------------------------------------------
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')


def read_saif(path):
    """Duration in ns and the toggle counts of each pin of each cell below the tile."""
    with open(path) as handle:
        tokens = SAIF_TOKEN.findall(handle.read())
    stack, scope, pins = [], [], {}
    timescale = duration = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            stack.append(keyword)
            if keyword == "INSTANCE":
                scope.append(tokens[index + 2].replace("\\", ""))
                index += 3
                continue
            if keyword == "TIMESCALE":
                value = tokens[index + 2]
                unit = tokens[index + 3] if tokens[index + 3] != ")" else ""
                match = re.fullmatch(r"(\d+(?:\.\d+)?)([a-z]*)", value + unit)
                if not match or match.group(2) not in ("fs", "ps", "ns", "us"):
                    raise Refused(f"{path}: timescale {value} {unit} not understood")
                factor = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
                timescale = float(match.group(1)) * factor
            elif keyword == "DURATION":
                duration = float(tokens[index + 2])
            elif len(stack) >= 2 and stack[-2] == "NET" and keyword not in STATES + ("TB", "IG"):
                # one net: (NAME (T0 n) (T1 n) ... )
                name = keyword.replace("\\", "")
                counts, cursor = {}, index + 2
                while tokens[cursor] != ")":
                    if tokens[cursor] != "(":
                        raise Refused(f"{path}: net {name} not understood near token {cursor}")
                    counts[tokens[cursor + 1]] = float(tokens[cursor + 2])
                    cursor += 4
                stack.pop()
                if tuple(scope[:2]) == SCOPE and len(scope) == 3:
                    pins.setdefault(scope[2], {})[name] = counts
                index = cursor + 1
                continue
            index += 2
            continue
        if token == ")":
            if not stack:
                raise Refused(f"{path}: unbalanced parentheses")
            if stack.pop() == "INSTANCE":
                scope.pop()
            index += 1
            continue
        index += 1
    if stack:
        raise Refused(f"{path}: unbalanced parentheses")
    if timescale is None or duration is None:
        raise Refused(f"{path}: no TIMESCALE or DURATION")
    if not pins:
        raise Refused(f"{path}: no cell under {'/'.join(SCOPE)}")
    return duration * timescale, pins


# ----------------------------------------------------------------------------
#  Every scan flop must toggle
# ----------------------------------------------------------------------------
def judge(cells, duration_ns, pins):
    cycles = duration_ns / SHIFT_PERIOD_NS
    flops = sorted(name for name, cell in cells.items() if scan_shift.SCAN_FLOP.match(cell))
    if not flops:
        raise Refused("the netlist has no scan flop")
    missing, still, rates = [], [], []
    for flop in flops:
        counts = pins.get(flop, {}).get("Q")
        if counts is None or "TC" not in counts:
            missing.append(flop)
            continue
        if counts["TC"] <= 0:
            still.append(flop)
            continue
        rates.append(counts["TC"] / cycles)
    print(f"window {duration_ns:.0f} ns, {cycles:.0f} shift cycles at {SHIFT_PERIOD_NS:.0f} ns")
    print(f"scan flops {len(flops)}, toggling {len(rates)}, never toggling {len(still)}, "
          f"not in the activity {len(missing)}")
    if rates:
        rates.sort()
        print(f"toggles per cycle of a scan flop: least {rates[0]:.3f}, median {rates[len(rates) // 2]:.3f}, "
              f"mean {sum(rates) / len(rates):.3f}")
    failed = []
    if missing:
        failed.append(f"{len(missing)} of {len(flops)} scan flops have no activity, first {', '.join(missing[:LISTED])}")
    if still:
        failed.append(f"{len(still)} of {len(flops)} scan flops never toggle, first {', '.join(still[:LISTED])}")
    return failed


# ----------------------------------------------------------------------------
#  Simulation of the shift
# ----------------------------------------------------------------------------
def simulate(netlist, work, top, threads, activity):
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise Refused(f"{tool} not found")
    models = scan_shift.build_models(work)
    outputs = scan_shift.output_pins([models, scan_shift.HAND_MODELS])
    cells, pins, driver, inputs = scan_shift.read_netlist(netlist, top, outputs)
    chains = [scan_shift.trace_chain(index, cells, pins, driver, inputs) for index in range(scan_shift.CHAINS)]

    # Every flop starts from a random value, so each one shifts random data
    # from the first edge and the whole run is dumped. Cell instances whose
    # names begin with an underscore are traced too.
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + WINDOW
    generator = random.Random(SEED)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(scan_shift.CHAINS)]
    stimulus = [sum(sent[index][cycle] << index for index in range(scan_shift.CHAINS)) for cycle in range(cycles)]

    # Tracing every net makes a large model, which is compiled without
    # optimization to keep the build short
    simulator = scan_shift.build_simulator(work, models, scan_shift.without_supplies(netlist, work), threads,
                                           ["--trace-saif", "--trace-underscore", "--x-initial", "unique",
                                            "-CFLAGS", "-O0"])
    if os.path.exists(activity):
        os.remove(activity)
    response = scan_shift.simulate(work, simulator, stimulus, cycles,
                                   [f"+activity={os.path.abspath(activity)}", "+verilator+rand+reset+2",
                                    f"+verilator+seed+{SEED}"])
    if not os.path.isfile(activity):
        raise Refused(f"the simulation wrote no {activity}")

    # The activity counts only if every chain shifted its bits through
    print(f"netlist {netlist}, {cycles} shift cycles from random flop values")
    for index, chain in enumerate(chains):
        seen = [(value >> index) & 1 for value in response]
        delays = scan_shift.matching_delays(sent[index], seen, chain["inverted"], WINDOW)
        if delays != [len(chain["flops"])]:
            raise Refused(f"chain {index} of {len(chain['flops'])} flops returned its bits after "
                          f"{','.join(map(str, delays)) or 'no'} cycles")
        print(f"chain {index}: {len(chain['flops'])} flops, shifted through")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/power_modes/shift")
    parser.add_argument("--top", default="wombat_ppe")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--activity", help="judge this SAIF file instead of simulating")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.netlist):
            raise Refused(f"netlist missing: {args.netlist}")
        if args.activity:
            activity = args.activity
            outputs = scan_shift.output_pins([scan_shift.HAND_MODELS])
            cells = scan_shift.read_netlist(args.netlist, args.top, outputs)[0]
        else:
            os.makedirs(args.work, exist_ok=True)
            activity = os.path.join(args.work, "activity.saif")
            cells = simulate(args.netlist, args.work, args.top, args.threads, activity)
        print(f"activity {activity}")
        duration_ns, pins = read_saif(activity)
        failed = judge(cells, duration_ns, pins)
    except (Refused, scan_shift.CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL shift_activity: {error}")
        return 1
    for line in failed:
        print(f"FAIL shift_activity: {line}")
    if failed:
        return 1
    flops = sum(bool(scan_shift.SCAN_FLOP.match(cell)) for cell in cells.values())
    print(f"PASS shift_activity: {flops} of {flops} scan flops toggle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
