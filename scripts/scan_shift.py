# ============================================================================
#  scan_shift.py       Scan shift simulation through every chain
# ============================================================================
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

CHAINS = 8
PATTERN_BITS = 256
SEED = 1

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_{size}_c2_bm_bist_typ_1p20V_25C.lib"
    for size in ("1P_512x32", "1P_512x64", "2P_512x32")
]

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
HAND_MODELS = os.path.join(SCRIPT_DIR, "scan_shift.v")
TESTBENCH = os.path.join(SCRIPT_DIR, "scan_shift.sv")

# Cells that a chain may pass through: scan flops by their scan data pin,
# lockup latches by D, buffers and delay cells by A. Inverters flip the data.
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+_\d+$")
LOCKUP_LATCH = re.compile(r"^sg13g2_dl[lh]r?q?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with code {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
#  Cell models
# ----------------------------------------------------------------------------
def build_models(work):
    for library in [STDCELL_LIBERTY] + SRAM_LIBERTY:
        if not os.path.isfile(library):
            raise CheckError(f"Liberty file missing: {library}")
    models = os.path.join(work, "cells.v")
    commands = [f"read_liberty -ignore_miss_func {STDCELL_LIBERTY}"]
    commands += [f"read_liberty -lib {library}" for library in SRAM_LIBERTY]
    # The memories stay empty shells, since a shift never reads them
    commands += ["setattr -mod -unset blackbox =RM_IHPSG13_*", f"write_verilog -noattr {models}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cells.log"), 600)
    return models


def output_pins(files):
    outputs = {}
    for name in files:
        module = None
        with open(name) as text:
            for line in text:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs[module] = set()
                    continue
                for pin in re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line):
                    if module is not None:
                        outputs[module].add(pin)
    return outputs


# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, top, outputs):
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), source, flags=re.S)
    if not found:
        raise CheckError(f"module {top} not found in {path}")

    cells = {}
    pins = {}
    driver = {}
    inputs = set()
    keywords = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

    for statement in found.group(1).split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] in keywords:
            declaration = re.match(r"\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, flags=re.S)
            if declaration:
                high, low, names = declaration.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if high is None:
                        inputs.add(name)
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            inputs.add(f"{name}[{bit}]")
            continue
        if words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=", 1)
            driver[net_name(left)] = ("assign", None, net_name(right))
            continue
        instance = header.match(statement)
        if not instance:
            raise CheckError(f"netlist statement not understood: {statement.strip()[:80]}")
        cell, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
        cells[name] = cell
        pins[name] = {}
        for pin, net in connection.findall(body):
            pins[name][pin] = net_name(net)
            if cell in outputs and pin in outputs[cell] and net.strip():
                driver[net_name(net)] = (name, pin, None)
    return cells, pins, driver, inputs


# The cell models carry no supply pins, so a netlist written with them is
# simulated from a copy without.
def without_supplies(path, work):
    with open(path) as text:
        source = text.read()
    supply = r"\.(?:VDD|VSS|\\VDD! |\\VSS! |\\VDDARRAY! )\s*\([^()]*\)"
    if not re.search(supply, source):
        return path
    source = re.sub(r",\s*" + supply, "", source)
    source = re.sub(supply + r"\s*,?", "", source)
    copy = os.path.join(work, "netlist.v")
    with open(copy, "w") as text:
        text.write(source)
    return copy


# ----------------------------------------------------------------------------
#  Chains
# ----------------------------------------------------------------------------
# The clock port that a flop's clock pin traces back to, through the tree
# buffers and clock gates
def clock_root(net, cells, pins, driver, inputs):
    seen = set()
    while net not in inputs:
        if net in seen or net not in driver:
            return None
        seen.add(net)
        instance, pin, alias = driver[net]
        if instance == "assign":
            net = alias
            continue
        cell = cells[instance]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins[instance].get("A", "")
        elif CLOCK_GATE.match(cell):
            net = pins[instance].get("CLK", "")
        else:
            return None
    return net

# Each chain is traced back from its scan_out port to the scan_in port of
# the same index, so its length comes from the netlist and not from the
# stitcher's own account.
def trace_chain(index, cells, pins, driver, inputs):
    net = f"scan_out[{index}]"
    flops = []
    latches = 0
    buffers = 0
    inverted = 0
    later_root = None
    latch_after = False
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"chain {index} loops at net {net}")
        seen.add(net)
        if net in inputs:
            if net != f"scan_in[{index}]":
                raise CheckError(f"chain {index} starts at port {net}")
            break
        if net not in driver:
            raise CheckError(f"chain {index}: net {net} has no driver")
        instance, pin, alias = driver[net]
        if instance == "assign":
            if re.match(r"^\d*'[bh]", alias):
                raise CheckError(f"chain {index}: net {net} is tied to {alias}")
            net = alias
            continue
        cell = cells[instance]
        if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            root = clock_root(pins[instance].get("CLK", ""), cells, pins, driver, inputs)
            if root is None:
                raise CheckError(f"chain {index}: clock of {instance} reaches no clock port")
            # The zero-delay shift runs both trees from one clock, so a
            # missing lockup latch shows only here.
            if later_root is not None and root != later_root and not latch_after:
                raise CheckError(f"chain {index} passes from {root} to {later_root} after {instance} "
                                 "without a lockup latch")
            later_root = root
            latch_after = False
            flops.append(instance)
            inverted ^= pin == "Q_N"
            next_pin = "SCD"
        elif LOCKUP_LATCH.match(cell) and pin == "Q":
            # An open latch passes a zero-delay shift as well as a clocked
            # one, so its clock is checked on the netlist.
            if not pins[instance].get("GATE_N", pins[instance].get("GATE", "")):
                raise CheckError(f"chain {index}: lockup latch {instance} has no clock")
            latches += 1
            latch_after = True
            next_pin = "D"
        elif BUFFER.match(cell):
            buffers += 1
            next_pin = "A"
        elif INVERTER.match(cell):
            buffers += 1
            inverted ^= 1
            next_pin = "A"
        else:
            raise CheckError(f"chain {index} passes through {cell} {instance}/{pin}")
        net = pins[instance].get(next_pin, "")
        if not net:
            raise CheckError(f"chain {index}: {instance}/{next_pin} is unconnected")
    flops.reverse()
    return {"flops": flops, "latches": latches, "buffers": buffers, "inverted": inverted}


# The stitch stage of the layout writes each chain from scan_in to scan_out
# as "chain N" followed by its "flop NAME" and "latch NAME" lines, with the
# names escaped as in the database.
def read_order(path):
    chains = {}
    chain = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 2 and words[0] == "chain" and words[1].isdigit():
                chain = int(words[1])
                chains[chain] = {"flops": [], "latches": 0}
            elif len(words) == 2 and words[0] in ("flop", "latch") and chain is not None:
                if words[0] == "flop":
                    chains[chain]["flops"].append(words[1].replace("\\", ""))
                else:
                    chains[chain]["latches"] += 1
            else:
                raise CheckError(f"{path} line {number} not understood: {line.strip()[:80]!r}")
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


def order_differs(chain, ordered):
    if chain["flops"] == ordered["flops"] and chain["latches"] == ordered["latches"]:
        return None
    if len(chain["flops"]) != len(ordered["flops"]) or chain["latches"] != ordered["latches"]:
        return (f"{len(chain['flops'])} flops and {chain['latches']} latches, the stitch order "
                f"{len(ordered['flops'])} and {ordered['latches']}")
    for position, (flop, expected) in enumerate(zip(chain["flops"], ordered["flops"])):
        if flop != expected:
            return f"flop {position} is {flop}, the stitch order has {expected}"
    return "differs from the stitch order"


# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------
def build_simulator(work, models, netlist, threads, options=()):
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads),
        "--top-module", "scan_shift_tb", "--Mdir", objects,
        "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT",
        "-CFLAGS", "-O1", *options,
        models, HAND_MODELS, netlist, TESTBENCH,
    ]
    run(command, os.path.join(work, "verilator.log"), 3600)
    return os.path.join(objects, "Vscan_shift_tb")


def simulate(work, simulator, stimulus, cycles, plusargs=()):
    stimulus_file = os.path.join(work, "stimulus.hex")
    response_file = os.path.join(work, "response.hex")
    with open(stimulus_file, "w") as text:
        for value in stimulus:
            text.write(f"{value:02x}\n")
    if os.path.exists(response_file):
        os.remove(response_file)
    log = os.path.join(work, "simulation.log")
    run([simulator, f"+stimulus={stimulus_file}", f"+response={response_file}", f"+cycles={cycles}", *plusargs],
        log, 1800)
    with open(log) as text:
        if f"shifted {cycles} cycles" not in text.read():
            raise CheckError(f"simulation did not finish its {cycles} cycles, see {log}")
    response = []
    with open(response_file) as text:
        for number, line in enumerate(text, 1):
            if not re.fullmatch(r"[0-9a-f]{2}", line.strip()):
                raise CheckError(f"{response_file} line {number} not understood: {line.strip()!r}")
            response.append(int(line, 16))
    if len(response) != cycles:
        raise CheckError(f"{response_file} has {len(response)} samples, {cycles} expected")
    return response


# A chain of N flops returns the bit shifted in N cycles earlier. Every delay
# at which the whole window matches is listed, so a chain that is short, long
# or stuck shows as the wrong delay or none.
def matching_delays(sent, seen, inverted, window):
    sent_bits = "".join(str(bit ^ inverted) for bit in sent)
    seen_bits = "".join(str(bit) for bit in seen)
    cycles = len(sent)
    return [delay for delay in range(0, cycles - window + 1) if seen_bits[delay:] == sent_bits[:cycles - delay]]


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--top", default="wombat_ppe")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--layout", default="none given")
    parser.add_argument("--order", help="chain order written by the layout's stitch stage")
    arguments = parser.parse_args()

    order_text = f", stitch order {arguments.order}" if arguments.order else ", no stitch order"
    print(f"layout {arguments.layout}, netlist {arguments.netlist}{order_text}", flush=True)

    try:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"netlist missing: {arguments.netlist}")
        order = None
        if arguments.order:
            if not os.path.isfile(arguments.order):
                raise CheckError(f"stitch order missing: {arguments.order}")
            order = read_order(arguments.order)
            if sorted(order) != list(range(CHAINS)):
                raise CheckError(f"{arguments.order} holds chains {sorted(order)}, "
                                 f"the {CHAINS} scan ports expected")
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        os.makedirs(arguments.work, exist_ok=True)

        models = build_models(arguments.work)
        outputs = output_pins([models, HAND_MODELS])
        cells, pins, driver, inputs = read_netlist(arguments.netlist, arguments.top, outputs)

        chains = []
        for index in range(CHAINS):
            try:
                chains.append(trace_chain(index, cells, pins, driver, inputs))
            except CheckError as error:
                chains.append({"error": str(error), "flops": []})
        traced = [chain for chain in chains if "error" not in chain]
        if not traced:
            raise CheckError("no chain could be traced: " + "; ".join(chain["error"] for chain in chains))

        scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell)}
        chained = set()
        for chain in traced:
            chained.update(chain["flops"])
        unchained = sorted(scan_flops - chained)

        longest = max(len(chain["flops"]) for chain in traced)
        cycles = longest + PATTERN_BITS
        generator = random.Random(SEED)
        sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
        stimulus = [sum(sent[index][cycle] << index for index in range(CHAINS)) for cycle in range(cycles)]

        netlist = without_supplies(arguments.netlist, arguments.work)
        simulator = build_simulator(arguments.work, models, netlist, arguments.threads)
        response = simulate(arguments.work, simulator, stimulus, cycles)
    except CheckError as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    # ------------------------------------------------------------------------
    #  Verdict per chain
    # ------------------------------------------------------------------------
    failed = 0
    print(f"netlist {arguments.netlist}, {len(scan_flops)} scan flops, {cycles} shift cycles, "
          f"at least {PATTERN_BITS} bits judged on each chain")
    print(f"{'chain':<5} {'flops':>6} {'latches':>7} {'buffers':>7} {'delay':>9} {'order':>6}  result")
    for index, chain in enumerate(chains):
        ordered = order.get(index) if order is not None else None
        stitched = str(len(ordered["flops"])) if ordered is not None else "-"
        if "error" in chain:
            failed += 1
            print(f"{index:<5} {'-':>6} {'-':>7} {'-':>7} {'-':>9} {stitched:>6}  FAIL {chain['error']}")
            continue
        length = len(chain["flops"])
        seen = [(value >> index) & 1 for value in response]
        delays = matching_delays(sent[index], seen, chain["inverted"], PATTERN_BITS)
        passed = delays == [length]
        # A chain that shifts but is not the one this layout stitched belongs
        # to another netlist
        differs = order_differs(chain, ordered) if order is not None else None
        passed = passed and differs is None
        failed += not passed
        shown = ",".join(str(delay) for delay in delays) or "none"
        print(f"{index:<5} {length:>6} {chain['latches']:>7} {chain['buffers']:>7} {shown:>9} {stitched:>6}  "
              f"{'PASS' if passed else 'FAIL'}{', ' + differs if differs else ''}")

    if unchained:
        failed += 1
        print(f"FAIL unchained: {len(unchained)} scan flops on no chain, first {', '.join(unchained[:5])}")
    print(f"{'PASS' if failed == 0 else 'FAIL'} scan_shift: {CHAINS} chains, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
