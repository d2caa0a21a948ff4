# ============================================================================
#  eco_patch.py        Functional patch on spare cells, metal only
# ============================================================================
import argparse
import collections
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--base", required=True, help="cell table of the routed database")
parser.add_argument("--patched", required=True, help="cell table of the new synthesized netlist")
parser.add_argument("--edits", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--work", required=True, help="folder for the remapping run")
parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"])
parser.add_argument("--inserted-port", action="append", default=["scan_out*"])
parser.add_argument("--words", type=int, default=64)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--max-cost", type=int, default=24)
parser.add_argument("--max-fanout", type=int, default=8)
parser.add_argument("--spare-reach", type=float, default=400.0, help="um from the patch centre to a group past the nearest")
parser.add_argument("--yosys", default="yosys")
args = parser.parse_args()

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
SPARE_GATES = {
    "sg13g2_inv_1": "inv", "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2",
    "sg13g2_a21oi_1": "a21oi", "sg13g2_o21ai_1": "o21ai", "sg13g2_xor2_1": "xor2",
    "sg13g2_mux2_1": "mux2", "sg13g2_buf_2": "buf",
}
SPARE_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbpq_1"}
TIE_LOADS = 8

report_lines = []


def say(text=""):
    report_lines.append(text)
    print(text)


def refuse(text):
    say(f"FAIL eco_patch: {text}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
#  Liberty functions
# ----------------------------------------------------------------------------
def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    token = re.compile(r'\s*(?:(/\*.*?\*/)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;|\\\n)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            position += 1
            continue
        position = match.end()
        if match.group(2):
            group = (match.group(2), match.group(3).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
    return root


def compile_function(expression):
    """Liberty expression to Python source over the pin dictionary v."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(~{primary()})"
        elif token == "(":
            result = disjunction()
            take()
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONES"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return disjunction()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "other"
        self.next = None
        self.clear = None
        self.state = {}


def read_liberty(path):
    with open(path) as handle:
        root = liberty_groups(handle.read())
    cells = {}
    for library in root[3]:
        for group in library[3]:
            if group[0] != "cell":
                continue
            cell = Cell(group[1])
            storage = None
            for child in group[3]:
                if child[0] == "pin":
                    direction = child[2].get("direction")
                    if direction == "input":
                        cell.inputs.append(child[1])
                    elif direction == "output":
                        cell.outputs[child[1]] = child[2].get("function")
                elif child[0] in ("ff", "latch"):
                    storage = child
                elif child[0] == "statetable":
                    cell.kind = "icg"
            if storage is not None:
                cell.kind = storage[0]
                state, state_n = [name.strip() for name in storage[1].split(",")]
                cell.next = storage[2].get("next_state") or storage[2].get("data_in")
                cell.clear = storage[2].get("clear")
                for pin, function in cell.outputs.items():
                    cell.state[pin] = function == state_n
            elif cell.kind != "icg" and cell.outputs and all(cell.outputs.values()):
                cell.kind = "comb"
            cell.code = {pin: eval("lambda v: " + compile_function(function), SIM)
                         for pin, function in cell.outputs.items() if cell.kind == "comb"}
            cell.source = {pin: function for pin, function in cell.outputs.items()}
            if cell.next:
                cell.next_code = eval("lambda v: " + compile_function(cell.next), SIM)
            if cell.clear:
                cell.clear_code = eval("lambda v: " + compile_function(cell.clear), SIM)
            cells[cell.name] = cell
    return cells


SIM = {"ZERO": None, "ONES": None}
BIASES = [0.5, 0.5, 0.97, 0.03, 0.5, 0.9, 0.1, 0.99, 0.5, 0.75, 0.25, 0.995]

# ----------------------------------------------------------------------------
#  Cell tables
# ----------------------------------------------------------------------------
Inst = collections.namedtuple("Inst", "name master x y status dont_touch pins")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], None if fields[3] == "-" else fields[3])
                elif fields[0] == "inst":
                    inst = Inst(fields[1], fields[2], int(fields[3]), int(fields[4]), fields[5], fields[6] == "1", {})
                    self.insts[inst.name] = inst
                elif fields[0] == "pin":
                    self.insts[fields[1]].pins[fields[2]] = [fields[3], None if fields[4] == "-" else fields[4]]
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.drivers[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for inst in self.insts.values():
            for pin, (direction, net) in inst.pins.items():
                if net is None:
                    continue
                if direction == "OUTPUT":
                    self.drivers[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))

    def net(self, inst, pin):
        return self.insts[inst].pins[pin][1]


def is_spare(name):
    return name.startswith("spare_")


# ----------------------------------------------------------------------------
#  Simulation with registers, ports and memory outputs as cut points
# ----------------------------------------------------------------------------
class Simulator:
    def __init__(self, netlist, cells, words, seed, aliases=None):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.seed = seed
        self.aliases = aliases or {}
        self.holds = dict(item.split("=") for item in args.hold)
        self.order = self.topological()

    # Words of even chance alternate with words biased towards ones or
    # zeros, so that wide conditions such as a long carry are met too.
    def cut(self, key):
        generator = np.random.default_rng([self.seed, zlib.crc32(key.encode())])
        chances = np.array([BIASES[word % len(BIASES)] for word in range(self.words)])
        bits = generator.random((self.words, 64)) < chances[:, None]
        return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(self.words)

    def cell(self, inst):
        return self.cells.get(self.netlist.insts[inst].master)

    def topological(self):
        netlist = self.netlist
        combinational = [name for name in netlist.insts if self.cell(name) is not None and self.cell(name).kind == "comb"]
        waiting = {}
        users = collections.defaultdict(list)
        for name in combinational:
            count = 0
            for pin in self.cell(name).inputs:
                net = netlist.insts[name].pins.get(pin, [None, None])[1]
                driver = netlist.drivers.get(net)
                if driver and driver[0] != "port" and self.cell(driver[0]) is not None and self.cell(driver[0]).kind == "comb":
                    count += 1
                    users[driver[0]].append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(combinational):
            refuse(f"combinational loop in {len(combinational) - len(order)} cells")
        return order

    def run(self):
        zero = np.zeros(self.words, dtype=np.uint64)
        ones = ~zero
        SIM["ZERO"] = zero
        SIM["ONES"] = ones
        netlist = self.netlist
        values = collections.defaultdict(lambda: zero)
        for name, (direction, net) in netlist.ports.items():
            if direction == "INPUT" and net is not None:
                if name in self.holds:
                    values[net] = ones if self.holds[name] == "1" else zero
                else:
                    values[net] = self.cut("port " + name)
        for name, inst in netlist.insts.items():
            cell = self.cell(name)
            for pin, (direction, net) in inst.pins.items():
                if direction != "OUTPUT" or net is None:
                    continue
                if cell is None:
                    values[net] = self.cut(f"macro {name} {pin}")
                elif cell.kind in ("ff", "latch"):
                    state = self.cut("register " + self.aliases.get(name, name))
                    values[net] = ~state if cell.state.get(pin) else state
                elif cell.kind == "icg":
                    values[net] = zero
        self.values = values
        for name in self.order:
            self.evaluate(name)
        return values

    def evaluate(self, name, override=None):
        inst = self.netlist.insts[name]
        cell = self.cell(name)
        pins = {}
        for pin in cell.inputs:
            net = inst.pins.get(pin, [None, None])[1]
            if override and (name, pin) in override:
                pins[pin] = override[(name, pin)]
            else:
                pins[pin] = self.values[net] if net is not None else SIM["ZERO"]
        results = {}
        for pin, code in cell.code.items():
            net = inst.pins.get(pin, [None, None])[1]
            result = code(pins)
            results[pin] = result
            if net is not None and override is None:
                self.values[net] = result
        return results

    def pin_values(self, name, values, override=None):
        inst = self.netlist.insts[name]
        pins = {}
        for pin, (direction, net) in inst.pins.items():
            if override and (name, pin) in override:
                pins[pin] = override[(name, pin)]
            else:
                pins[pin] = values[net] if net is not None else SIM["ZERO"]
        return pins

    def sinks(self, values, override=None):
        """Next state, clear, gate enables, memory inputs and outputs."""
        netlist = self.netlist
        found = {}
        for name, inst in netlist.insts.items():
            if is_spare(name) and name not in self.aliases:
                continue
            key_name = self.aliases.get(name, name)
            cell = self.cell(name)
            if cell is None:
                for pin, (direction, net) in inst.pins.items():
                    if direction == "INPUT":
                        found[f"macro {key_name} {pin}"] = (values[net] if net else SIM["ZERO"], name, pin)
                continue
            if cell.kind in ("ff", "latch"):
                pins = self.pin_values(name, values, override)
                found[f"next {key_name}"] = (cell.next_code(pins), name, "D")
                if cell.clear:
                    found[f"clear {key_name}"] = (cell.clear_code(pins), name, "RESET_B")
            elif cell.kind == "icg":
                for pin in cell.inputs:
                    if pin != "CLK":
                        net = inst.pins.get(pin, [None, None])[1]
                        found[f"gate {key_name} {pin}"] = (values[net] if net else SIM["ZERO"], name, pin)
        for name, (direction, net) in netlist.ports.items():
            if direction == "OUTPUT":
                found["port " + name] = (values[net] if net else SIM["ZERO"], "port", name)
        return found


def signature(array):
    return array.tobytes()


# ----------------------------------------------------------------------------
#  Read both designs
# ----------------------------------------------------------------------------
cells = read_liberty(args.liberty)
base = Netlist(args.base)
patched = Netlist(args.patched)
say(f"base: {len(base.insts)} cells, patched netlist: {len(patched.insts)} cells")

for netlist, title in ((base, "base"), (patched, "patched netlist")):
    unknown = sorted({inst.master for inst in netlist.insts.values()
                      if inst.master not in cells and not inst.master.startswith("RM_IHPSG13")})
    if unknown:
        refuse(f"{title} holds cells without a Liberty function: {' '.join(unknown[:10])}")

base_sim = Simulator(base, cells, args.words, args.seed)
patched_sim = Simulator(patched, cells, args.words, args.seed)
base_values = base_sim.run()
base_sinks = base_sim.sinks(base_values)
patched_values = patched_sim.run()
patched_sinks = patched_sim.sinks(patched_values)

# ----------------------------------------------------------------------------
#  Changed registers
# ----------------------------------------------------------------------------
def inserted(key):
    return key.startswith("port ") and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in args.inserted_port)


changed = sorted(key for key in patched_sinks if key in base_sinks and not inserted(key)
                 and signature(patched_sinks[key][0]) != signature(base_sinks[key][0]))
added = sorted(key for key in patched_sinks if key not in base_sinks)
removed = sorted(key for key in base_sinks if key not in patched_sinks)
say(f"sinks: {len(patched_sinks)} in the patched netlist, {len(changed)} changed, {len(added)} new, {len(removed)} only in the base")
for key in changed:
    say(f"  changed  {key}")
for key in added:
    say(f"  new      {key}")
for key in removed[:20]:
    say(f"  base only {key}")
if not changed and not added:
    refuse("the patched netlist does not differ from the base")
for key in added:
    kind, name = key.split(" ", 1)
    if kind not in ("next", "clear"):
        refuse(f"{key} has no counterpart in the base, and only a register can come from a spare")
    master = patched.insts[name].master
    if cells[master].kind != "ff" or set(patched.insts[name].pins) - {"D", "CLK", "RESET_B", "Q", "Q_N"}:
        refuse(f"new register {name} is a {master}, which no spare flop replaces")
    clock = patched.net(name, "CLK")
    if patched.drivers.get(clock) != ("port", "clk"):
        refuse(f"new register {name} is clocked by {clock}, and the spare flops hang on the clk tree")
for key in changed:
    if key.startswith("port "):
        refuse(f"{key} changed, and the stage rewires no output port")

# ----------------------------------------------------------------------------
#  Nets of the base by signature
# ----------------------------------------------------------------------------
# A net qualifies as a leaf of the patch if a cell of the base drives it,
# not a spare gate, or if it is a tie net of a spare group.
def leaf_allowed(net):
    driver = base.drivers.get(net)
    if driver is None:
        return False
    if driver[0] == "port":
        return True
    cell = cells.get(base.insts[driver[0]].master)
    if cell is not None and cell.kind == "icg":
        return False
    if is_spare(driver[0]):
        return base.insts[driver[0]].master == "sg13g2_tielo"
    return True


by_signature = collections.defaultdict(list)
for net in base.drivers:
    if leaf_allowed(net):
        by_signature[signature(base_values[net])].append(net)


def base_match(value):
    nets = by_signature.get(signature(value))
    if nets:
        return nets, False
    nets = by_signature.get(signature(~value))
    if nets:
        return nets, True
    return None, False


# ----------------------------------------------------------------------------
#  Cone of a patched net down to nets of the base
# ----------------------------------------------------------------------------
def patched_cone(net, gates, flops, leaves):
    if net in leaves:
        return
    nets, _ = base_match(patched_values[net])
    driver = patched.drivers.get(net)
    if nets is not None:
        leaves[net] = nets
        return
    if driver is None or driver[0] == "port":
        refuse(f"patched net {net} matches no net of the base and has no cell to copy")
    name = driver[0]
    cell = cells[patched.insts[name].master]
    if cell.kind == "comb":
        if name in gates:
            return
        gates[name] = cell
        for pin in cell.inputs:
            patched_cone(patched.net(name, pin), gates, flops, leaves)
    elif cell.kind == "ff" and f"next {name}" in added:
        flops[name] = cell
        leaves[net] = []
    else:
        refuse(f"patched net {net} comes from {name} ({cell.name}), which matches nothing in the base")


def cone_cost(net):
    gates, flops, leaves = {}, {}, {}
    patched_cone(net, gates, flops, leaves)
    return len(gates) + 2 * len(flops), gates, flops, leaves


# ----------------------------------------------------------------------------
#  Substitution points in the base
# ----------------------------------------------------------------------------
# A patched net may stand in for a net of the base at those of its loads
# that lead only to changed registers. The pair that mends the most changed
# registers at the least cost is taken first. A changed register that no
# pair mends is rewired at its own input.
def fanin_cells(netlist, simulator, start_nets):
    seen = set()
    stack = list(start_nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net is None:
            continue
        visited.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        cell = simulator.cell(driver[0])
        if cell is None or cell.kind != "comb":
            continue
        seen.add(driver[0])
        for pin in cell.inputs:
            stack.append(netlist.insts[driver[0]].pins.get(pin, [None, None])[1])
    return seen, visited


def sink_nets(netlist, simulator, key):
    kind, rest = key.split(" ", 1)
    name = rest.split(" ")[0]
    inst = netlist.insts[name]
    if kind == "next":
        return [net for pin, (direction, net) in inst.pins.items() if direction == "INPUT" and pin not in ("CLK", "RESET_B")]
    if kind == "clear":
        return [inst.pins["RESET_B"][1]]
    return [inst.pins[rest.split(" ")[1]][1]]


unchanged_keys = [key for key in base_sinks if key not in changed and not key.startswith("port ")]
kept_cells, _ = fanin_cells(base, base_sim, [net for key in unchanged_keys for net in sink_nets(base, base_sim, key)]
                            + [net for name, (direction, net) in base.ports.items() if direction == "OUTPUT"])
changed_cells, changed_nets = fanin_cells(base, base_sim, [net for key in changed for net in sink_nets(base, base_sim, key)])
exclusive = changed_cells - kept_cells
order = [name for name in base_sim.order if name in changed_cells]
say(f"base cone of the changed registers: {len(changed_cells)} cells, {len(exclusive)} reach no other register")

changed_sink_pins = {}
for key in changed:
    _, name, pin = base_sinks[key]
    changed_sink_pins[(name, pin)] = key


def movable_loads(net):
    moved = []
    for name, pin in base.loads.get(net, []):
        if name in exclusive or (name, pin) in changed_sink_pins:
            moved.append((name, pin))
    return moved


def mended(override):
    saved = {}
    for name in order:
        results = base_sim.evaluate(name, override=override)
        for pin, result in results.items():
            net = base.insts[name].pins[pin][1]
            if net is not None:
                saved[net] = base_sim.values[net]
                base_sim.values[net] = result
    fixed = set()
    for key in remaining:
        _, name, pin = base_sinks[key]
        cell = base_sim.cell(name)
        if (name, pin) in override and cell.kind not in ("ff", "latch"):
            value = override[(name, pin)]
        elif cell is not None and cell.kind in ("ff", "latch"):
            pins = base_sim.pin_values(name, base_sim.values, override)
            value = cell.next_code(pins) if key.startswith("next ") else cell.clear_code(pins)
        else:
            value = base_sim.values[base.insts[name].pins[pin][1]]
        if signature(value) == signature(patched_sinks[key][0]):
            fixed.add(key)
    for net, value in saved.items():
        base_sim.values[net] = value
    return fixed


remaining = set(changed)
substitutions = []
candidates = {}
for key in changed + added:
    _, nets = fanin_cells(patched, patched_sim, sink_nets(patched, patched_sim, key))
    for net in nets:
        if net not in candidates and net in patched.drivers:
            candidates[net] = None
for net in list(candidates):
    cost, _, _, _ = cone_cost(net)
    if cost <= args.max_cost:
        candidates[net] = cost
    else:
        del candidates[net]
say(f"patched nets near the change with a cone of {args.max_cost} cells or less: {len(candidates)}")

while remaining:
    best = None
    for base_net in sorted(changed_nets):
        loads = movable_loads(base_net)
        if not loads:
            continue
        for patched_net, cost in candidates.items():
            override = {load: patched_values[patched_net] for load in loads}
            fixed = mended(override)
            if not fixed:
                continue
            score = (len(fixed), -cost, -len(loads))
            if best is None or score > best[0]:
                best = (score, base_net, patched_net, loads, fixed)
    if best is None:
        break
    _, base_net, patched_net, loads, fixed = best
    substitutions.append((base_net, patched_net, loads, sorted(fixed)))
    remaining -= fixed
    say(f"substitution: {patched_net} for {base_net} at {len(loads)} loads mends {len(fixed)} changed sinks")

for key in sorted(remaining):
    _, name, pin = base_sinks[key]
    net = patched.insts[patched_sinks[key][1]].pins.get(patched_sinks[key][2], [None, None])[1]
    substitutions.append((base.insts[name].pins[pin][1], net, [(name, pin)], [key]))
    say(f"direct: {key} takes {net}")

# ----------------------------------------------------------------------------
#  Patch logic
# ----------------------------------------------------------------------------
gates, flops, leaves = {}, {}, {}
outputs = []
for base_net, patched_net, loads, fixed in substitutions:
    patched_cone(patched_net, gates, flops, leaves)
    outputs.append(patched_net)
flop_inputs = {}
pending = list(flops)
while pending:
    name = pending.pop()
    for pin in ("D", "RESET_B"):
        net = patched.net(name, pin)
        before = set(flops)
        patched_cone(net, gates, flops, leaves)
        flop_inputs[(name, pin)] = net
        outputs.append(net)
        pending.extend(set(flops) - before)
say(f"patch from the patched netlist: {len(gates)} gates, {len(flops)} registers, {len(leaves)} leaf nets")

# ----------------------------------------------------------------------------
#  Mapping onto the spare masters
# ----------------------------------------------------------------------------
# The copied gates are mapped again by ABC with every cell but the spare
# gates barred, since the spares offer only a few masters.
def verilog_name(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net) + f"_{zlib.crc32(net.encode()):08x}"


def verilog_expression(source, pins):
    text = compile_function(source)
    return re.sub(r"v\['(\w+)'\]", lambda match: pins[match.group(1)], text).replace("ZERO", "1'b0").replace("ONES", "1'b1")


inputs = {}
for net, nets in leaves.items():
    inputs[net] = verilog_name(net)
lines = ["module eco_patch (" + ", ".join(list(inputs.values()) + [f"out_{index}" for index in range(len(outputs))]) + ");"]
for name in inputs.values():
    lines.append(f"  input {name};")
for index in range(len(outputs)):
    lines.append(f"  output out_{index};")
wires = set()
for name, cell in gates.items():
    for pin, function in cell.source.items():
        net = patched.net(name, pin)
        if net is None or net in inputs:
            continue
        wires.add(net)
for net in sorted(wires):
    lines.append(f"  wire {verilog_name(net)};")
inverted_leaves = {}
for net in leaves:
    if leaves[net]:
        _, inverted = base_match(patched_values[net])
        inverted_leaves[net] = inverted
for name, cell in gates.items():
    pins = {}
    for pin in cell.inputs:
        net = patched.net(name, pin)
        if net in inputs and inverted_leaves.get(net):
            pins[pin] = f"(~{inputs[net]})"
        else:
            pins[pin] = verilog_name(net)
    for pin, function in cell.source.items():
        net = patched.net(name, pin)
        if net is not None and net not in inputs:
            lines.append(f"  assign {verilog_name(net)} = {verilog_expression(function, pins)};")
for index, net in enumerate(outputs):
    if net in inputs and inverted_leaves.get(net):
        lines.append(f"  assign out_{index} = ~{inputs[net]};")
    else:
        lines.append(f"  assign out_{index} = {verilog_name(net)};")
lines.append("endmodule")

os.makedirs(args.work, exist_ok=True)
with open(f"{args.work}/patch.v", "w") as handle:
    handle.write("\n".join(lines) + "\n")

barred = sorted(name for name, cell in cells.items() if cell.kind == "comb" and name not in SPARE_GATES)
script = [f"read_liberty -lib {args.liberty}", f"read_verilog {args.work}/patch.v", "hierarchy -top eco_patch", "proc", "opt", "techmap", "opt -fast",
          f"abc -liberty {args.liberty} " + " ".join(f"-dont_use {name}" for name in barred),
          "opt_clean -purge", f"write_json {args.work}/patch.json", f"stat -liberty {args.liberty}"]
with open(f"{args.work}/patch.ys", "w") as handle:
    handle.write("\n".join(script) + "\n")
result = subprocess.run([args.yosys, "-q", "-l", f"{args.work}/patch.log", "-s", f"{args.work}/patch.ys"],
                        capture_output=True, text=True)
if result.returncode != 0:
    refuse(f"the remapping run failed, see {args.work}/patch.log")
with open(f"{args.work}/patch.json") as handle:
    module = json.load(handle)["modules"]["eco_patch"]

bit_inputs = {}
for port, body in module["ports"].items():
    bit = body["bits"][0]
    if body["direction"] == "input":
        bit_inputs[bit] = port
port_bits = {port: body["bits"][0] for port, body in module["ports"].items()}
mapped = []
for cell_name, body in module["cells"].items():
    if body["type"] not in SPARE_GATES:
        refuse(f"the remapped patch holds {body['type']}, which no spare group offers")
    mapped.append((body["type"], {pin: bits[0] for pin, bits in body["connections"].items()},
                   {pin: direction for pin, direction in body["port_directions"].items()}))
counts = collections.Counter(master for master, _, _ in mapped)
say(f"remapped patch: {len(mapped)} gates ({', '.join(f'{count} {SPARE_GATES[master]}' for master, count in sorted(counts.items()))}), {len(flops)} registers")

# ----------------------------------------------------------------------------
#  Spare groups
# ----------------------------------------------------------------------------
SPARE_NAME = re.compile(r"^spare_(\d+)_(inv|nand2|nor2|a21oi|o21ai|xor2|mux2|buf|icg|flop|diode|tielo|tiehi)(?:_(\d+))?$")
groups = collections.defaultdict(dict)
for name, inst in base.insts.items():
    match = SPARE_NAME.match(name)
    if match:
        groups[match.group(1)][name] = inst
if not groups:
    refuse("the base holds no spare group (cells named spare_NN_KIND_K)")


def is_free(inst):
    return all(net is None for direction, net in inst.pins.values() if direction == "OUTPUT")


def center(insts):
    insts = list(insts)
    return (sum(inst.x for inst in insts) / len(insts), sum(inst.y for inst in insts) / len(insts))


group_place = {group: center(members.values()) for group, members in groups.items()}
say(f"spare groups in the base: {len(groups)}")


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def place_of(net):
    driver = base.drivers.get(net)
    if driver is None or driver[0] == "port":
        return None
    inst = base.insts[driver[0]]
    return (inst.x, inst.y)


moved = [(name, pin) for _, _, loads, _ in substitutions for name, pin in loads]
points = [(base.insts[name].x, base.insts[name].y) for name, pin in moved]
target = center([base.insts[name] for name, pin in moved])
for net, nets in leaves.items():
    places = [place_of(candidate) for candidate in nets if place_of(candidate) is not None]
    if places:
        points.append(min(places, key=lambda place: distance(place, target)))
target = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
ranked = sorted(groups, key=lambda group: distance(group_place[group], target))
say(f"patch centre at ({target[0] / 1000:.1f}, {target[1] / 1000:.1f}) um, nearest group {ranked[0]}")

used = set()


# The first group of the ranking serves at any distance, the others only
# within the reach of the spare grid's neighbouring groups.
def take_spare(masters, kind):
    for group in ranked:
        if group != ranked[0] and distance(group_place[group], target) > args.spare_reach * 1000:
            continue
        for name in sorted(groups[group]):
            inst = groups[group][name]
            if inst.master in masters and SPARE_NAME.match(name).group(2) == kind and name not in used and is_free(inst):
                used.add(name)
                return group, name
    refuse(f"no free spare {kind} ({' or '.join(sorted(masters))}) is left in group {ranked[0]} "
           f"or within {args.spare_reach:.0f} um of the patch centre")


# ----------------------------------------------------------------------------
#  Edits
# ----------------------------------------------------------------------------
edits = []
new_nets = []
net_group = {}


def new_net(group):
    name = f"eco_net_{len(new_nets) + 1}"
    new_nets.append(name)
    net_group[name] = group
    edits.append(("net", name))
    return name


def connect(inst, pin, net):
    if base.insts[inst].pins[pin][1] is not None:
        edits.append(("disconnect", inst, pin))
    edits.append(("connect", inst, pin, net))
    base.insts[inst].pins[pin][1] = net


def disconnect(inst, pin):
    if base.insts[inst].pins[pin][1] is not None:
        edits.append(("disconnect", inst, pin))
        base.insts[inst].pins[pin][1] = None


# A leaf is taken from the nearest net of its class that has room for one
# more load under the fanout limit.
added_loads = collections.Counter()


def nearest_net(nets, place):
    roomy = [net for net in nets if len(base.loads.get(net, [])) + added_loads[net] < args.max_fanout]
    if not roomy:
        refuse(f"every net equal to {nets[0]} already drives {args.max_fanout} loads")
    net = min(roomy, key=lambda net: distance(place_of(net) or place, place))
    added_loads[net] += 1
    return net


# Registers first, so that their group is tried first for the logic. A
# gate that it cannot offer goes to the free spare nearest the patch centre.
aliases = {}
flop_spares = {}
for name in sorted(flops):
    group, spare = take_spare(SPARE_FLOPS, "flop")
    flop_spares[name] = spare
    aliases[spare] = name
    ranked.sort(key=lambda other: (other != group, distance(group_place[other], target)))

assigned = []
for master, connections, directions in mapped:
    group, spare = take_spare({master}, SPARE_GATES[master])
    assigned.append((spare, group, master, connections, directions))

# One net for each bit of the remapped patch
bit_net = {}
for spare, group, master, connections, directions in assigned:
    for pin, bit in connections.items():
        if directions[pin] == "output":
            bit_net[bit] = new_net(group)
for index, net in enumerate(outputs):
    bit = port_bits[f"out_{index}"]
    if bit in bit_inputs and bit not in bit_net:
        bit_net[bit] = None
for name, spare in flop_spares.items():
    q_net = patched.net(name, "Q")
    bit = port_bits[inputs[q_net]]
    bit_net[bit] = new_net(SPARE_NAME.match(spare).group(1))


def leaf_net(bit, place):
    if bit in ("0", "1"):
        return None
    if bit_net.get(bit):
        return bit_net[bit]
    port = bit_inputs[bit]
    patched_leaf = next(net for net, name in inputs.items() if name == port)
    return nearest_net(leaves[patched_leaf], place)


# Spare gate inputs leave their tie nets
tie_loads = collections.Counter()
for spare, group, master, connections, directions in assigned:
    place = (base.insts[spare].x, base.insts[spare].y)
    for pin, bit in connections.items():
        if directions[pin] == "input":
            net = leaf_net(bit, place)
            if net is None:
                refuse(f"constant input on {spare}/{pin}")
            connect(spare, pin, net)
        else:
            connect(spare, pin, bit_net[bit])

# Spare registers: the group's clock gate is opened by its tie-high cell
for name, spare in flop_spares.items():
    group = SPARE_NAME.match(spare).group(1)
    place = (base.insts[spare].x, base.insts[spare].y)
    for pin in ("D", "RESET_B"):
        patched_net = flop_inputs[(name, pin)]
        bit = port_bits[f"out_{outputs.index(patched_net)}"]
        net = bit_net.get(bit) or leaf_net(bit, place)
        connect(spare, pin, net)
    connect(spare, "Q", bit_net[port_bits[inputs[patched.net(name, "Q")]]])
    gate = f"spare_{group}_icg"
    tie = f"spare_{group}_tiehi_0"
    if gate not in base.insts or tie not in base.insts:
        refuse(f"group {group} has no {gate} or {tie}")
    one = base.insts[tie].pins["L_HI"][1]
    if one is None:
        one = f"spare_{group}_one"
        edits.append(("net", one))
        connect(tie, "L_HI", one)
    connect(gate, "GATE", one)

# Loads of the base move to the patch
for base_net, patched_net, loads, fixed in substitutions:
    bit = port_bits[f"out_{outputs.index(patched_net)}"]
    net = bit_net.get(bit)
    if net is None:
        net = leaf_net(bit, center([base.insts[name] for name, pin in loads]))
    for name, pin in loads:
        connect(name, pin, net)

base.index()

# Nets of the patch over the fanout limit are refused, since the spare
# gates are the smallest sizes
for net in new_nets:
    if len(base.loads.get(net, [])) > args.max_fanout:
        refuse(f"{net} drives {len(base.loads[net])} loads, over the limit of {args.max_fanout}")

# ----------------------------------------------------------------------------
#  Gates that the change leaves dead
# ----------------------------------------------------------------------------
# A cell whose output nets lost every load keeps its place. Its output is
# opened, and its inputs are tied to the nearest tie-low net of a spare
# group that drives fewer than eight inputs.
zero_nets = {}
for group, members in groups.items():
    for name, inst in members.items():
        if inst.master == "sg13g2_tielo" and inst.pins["L_LO"][1] is not None:
            zero_nets[inst.pins["L_LO"][1]] = (inst.x, inst.y)
dead = []
stack = [base_net for base_net, _, _, _ in substitutions]
while stack:
    net = stack.pop()
    driver = base.drivers.get(net)
    if driver is None or driver[0] == "port" or base.loads.get(net) or is_spare(driver[0]):
        continue
    cell = base_sim.cell(driver[0])
    if cell is None or cell.kind != "comb" or any(base.insts[driver[0]].pins[pin][1] and base.loads.get(base.insts[driver[0]].pins[pin][1])
                                                   for pin in cell.outputs):
        continue
    inst = base.insts[driver[0]]
    dead.append(inst.name)
    for pin in cell.outputs:
        disconnect(inst.name, pin)
    for pin in cell.inputs:
        before = inst.pins[pin][1]
        counts = collections.Counter(base.insts[name].pins[pin_name][1] for name in base.insts
                                     for pin_name in base.insts[name].pins if base.insts[name].pins[pin_name][1] in zero_nets)
        choices = [zero for zero in zero_nets if counts[zero] < TIE_LOADS]
        if not choices:
            refuse(f"no tie-low net of a spare group has room for the inputs of dead cell {inst.name}")
        connect(inst.name, pin, min(choices, key=lambda zero: distance(zero_nets[zero], (inst.x, inst.y))))
        base.index()
        stack.append(before)
base.index()

# ----------------------------------------------------------------------------
#  Check by a second simulation
# ----------------------------------------------------------------------------
check_base = Simulator(base, cells, args.words, args.seed + 1, aliases)
check_patched = Simulator(patched, cells, args.words, args.seed + 1)
check_base_sinks = check_base.sinks(check_base.run())
check_patched_sinks = check_patched.sinks(check_patched.run())
wrong = [key for key in check_patched_sinks if not inserted(key)
         and (key not in check_base_sinks or signature(check_base_sinks[key][0]) != signature(check_patched_sinks[key][0]))]
if wrong:
    refuse(f"the patched base differs from the patched netlist at {len(wrong)} sinks: {' '.join(wrong[:8])}")
say(f"check: the patched base equals the patched netlist at all {len(check_patched_sinks)} sinks on a second set of {64 * args.words} vectors")

# ----------------------------------------------------------------------------
#  Edits and report
# ----------------------------------------------------------------------------
touched = set()
for edit in edits:
    if edit[0] == "connect":
        touched.add(edit[3])
with open(args.base) as handle:
    before_nets = {}
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "pin":
            before_nets[(fields[1], fields[2])] = fields[4]
for edit in edits:
    if edit[0] == "disconnect" and before_nets.get((edit[1], edit[2]), "-") != "-":
        touched.add(before_nets[(edit[1], edit[2])])

with open(args.edits, "w") as handle:
    for edit in edits:
        handle.write("\t".join(edit) + "\n")
    for net in sorted(touched):
        handle.write(f"reroute\t{net}\n")
    for net, group in sorted(net_group.items()):
        handle.write(f"group\t{net}\t{group}\n")

say("")
say(f"{'spare':<24} {'master':<16} {'x (um)':>9} {'y (um)':>9}  use")
for spare, group, master, connections, directions in assigned:
    inst = base.insts[spare]
    output = next(pin for pin in connections if directions[pin] == "output")
    say(f"{spare:<24} {master:<16} {inst.x / 1000:9.2f} {inst.y / 1000:9.2f}  drives {inst.pins[output][1]}")
for name, spare in flop_spares.items():
    inst = base.insts[spare]
    say(f"{spare:<24} {inst.master:<16} {inst.x / 1000:9.2f} {inst.y / 1000:9.2f}  register {name}")
say("")
say(f"moved loads: {len(moved)}, dead cells tied off: {len(dead)} {' '.join(dead)}")
say(f"nets to reroute: {len(touched)}")
for net in sorted(touched):
    say(f"  {net}")
say(f"PASS eco_patch: {len(assigned)} spare gates and {len(flop_spares)} spare registers, {len(edits)} edits")
with open(args.report, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
