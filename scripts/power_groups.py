#!/usr/bin/env python3
# ============================================================================
#  power_groups.py     Sign-off power by register group and unit
# ============================================================================
import argparse
import collections
import json
import math
import pathlib
import re
import sys

import signoff_run

TOLERANCE = 0.01
SCAN_PINS = {"SCD", "SCE"}
RESET_PINS = {"RESET_B", "SET_B"}
SPARE_NAME = re.compile(r"spare_\d+_([a-z]+)")
FANOUT_BINS = ((1, 1), (2, 4), (5, 8), (9, 16), (17, 24), (25, 32), (33, 10**9))
DUTY_STEPS = (0.02, 0.05, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9)
SIZE_STEPS = (1, 2, 4, 8, 16, 32, 64)


class Refused(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Refused(f"missing file {path}")
    return path


# ----------------------------------------------------------------------------
#  Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", need(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if close:
            if not stack:
                raise Refused(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus"):
                pin = None
            continue
        if group:
            name = argument.strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = cells[name] = {"pins": {}, "function": {}, "kind": "comb"}
            elif cell is not None and group in ("pin", "bus") and pin is None:
                pin = re.sub(r"\[.*", "", name)
                cell["pins"].setdefault(pin, "internal")
            elif cell is not None and group in ("ff", "latch", "statetable"):
                if cell["kind"] == "comb":
                    cell["kind"] = "seq"
            elif cell is not None and group == "memory":
                cell["kind"] = "macro"
            continue
        if cell is None:
            continue
        value = value.strip().strip('"')
        if key == "direction" and pin is not None:
            cell["pins"][pin] = value
        elif key == "function" and pin is not None:
            cell["function"][pin] = value
        elif key == "clock_gating_integrated_cell":
            cell["kind"] = "icg"
        elif key == "is_macro_cell" and value == "true":
            cell["kind"] = "macro"
    if stack:
        raise Refused(f"{path}: unbalanced braces")


def is_buffer(cell):
    inputs = [p for p, d in cell["pins"].items() if d == "input"]
    outputs = [p for p, d in cell["pins"].items() if d == "output"]
    return (cell["kind"] == "comb" and len(inputs) == 1 and len(outputs) == 1
            and cell["function"].get(outputs[0], "").strip("() ") == inputs[0])


# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(
    r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\[[^\]]*\])|(\S)")


def tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, number, select, mark = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif word is not None:
            yield "id", word
        elif number is not None:
            yield "const", number
        elif select is not None:
            yield "select", select
        else:
            yield "mark", mark


class Netlist:
    def __init__(self, path):
        text = need(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.cell = {}
        self.pins = {}
        self.ports = {}
        self.top = None
        statements = []
        current = []
        for token in tokens(text):
            if token == ("mark", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        if any(t != ("id", "endmodule") for t in current):
            raise Refused(f"{path}: text after the last statement")
        for number, statement in enumerate(statements):
            if statement and statement[0] == ("id", "endmodule"):
                statement = statement[1:]
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                if self.top is not None:
                    raise Refused(f"{path}: more than one module, the netlist must be flat")
                self.top = statement[1][1]
            elif head in ("input", "output", "wire", "inout"):
                self.declare(path, head, statement[1:])
            elif statement[0][0] == "id" and len(statement) > 2 and statement[1][0] == "id":
                self.instance(path, statement)
            else:
                raise Refused(f"{path}: unparsed statement {number}: "
                              f"{' '.join(t[1] for t in statement[:8])}")
        if self.top is None:
            raise Refused(f"{path}: no module")

    def declare(self, path, kind, rest):
        width = None
        if rest and rest[0][0] == "select":
            high, low = map(int, rest[0][1].strip("[]").split(":"))
            width = (high, low)
            rest = rest[1:]
        names = [t[1] for t in rest if t[0] == "id"]
        if any(t[0] not in ("id", "mark") or (t[0] == "mark" and t[1] != ",") for t in rest):
            raise Refused(f"{path}: unparsed declaration {kind} {' '.join(t[1] for t in rest[:6])}")
        if kind in ("input", "output", "inout"):
            for name in names:
                if width is None:
                    self.ports[name] = kind
                else:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        self.ports[f"{name}[{bit}]"] = kind

    def instance(self, path, statement):
        master, name = statement[0][1], statement[1][1]
        body = statement[2:]
        if body[0] != ("mark", "(") or body[-1] != ("mark", ")"):
            raise Refused(f"{path}: unparsed instance {name}")
        body = body[1:-1]
        connections = []
        position = 0
        while position < len(body):
            if body[position] == ("mark", ","):
                position += 1
                continue
            if body[position] != ("mark", ".") or body[position + 1][0] != "id":
                raise Refused(f"{path}: unparsed connection of {name}")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                kind, value = body[end]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections.append((pin, self.expression(path, name, body[position + 3:end])))
            position = end + 1
        self.cell[name] = master
        self.pins[name] = connections

    def expression(self, path, name, items):
        nets = []
        position = 0
        while position < len(items):
            kind, value = items[position]
            if kind == "id":
                if position + 1 < len(items) and items[position + 1][0] == "select":
                    value += items[position + 1][1]
                    position += 1
                nets.append(value)
            elif kind == "const":
                nets.append(None)
            elif value not in "{},":
                raise Refused(f"{path}: unparsed net expression on {name}")
            position += 1
        return nets


# ----------------------------------------------------------------------------
#  Power table and activity
# ----------------------------------------------------------------------------
def read_instances(path):
    rows = {}
    with need(path).open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Refused(f"{path}:1: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise Refused(f"{path}:{number}: unparsed line") from None
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise Refused(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Refused(f"{path}: no rows")
    return rows


ACTIVITY_SET = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = (
    re.compile(r"^foreach \{objects setter\} \[list .*\] \{$"),
    re.compile(r"^\s+foreach object \$objects \{$"),
    re.compile(r"^\s+set name \[string map .*\]$"),
    re.compile(r"^\s+if \{\[info exists ::so::activity\(\$name\)\]\} .*$"),
    re.compile(r"^\s*\}$"),
    re.compile(r"^$"),
)


def read_activity(path):
    activity = {}
    with need(path).open() as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_SET.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)),
                                                                  float(match.group(3)))
                except ValueError:
                    raise Refused(f"{path}:{number}: unparsed line") from None
            elif not any(pattern.match(line) for pattern in ACTIVITY_TAIL):
                raise Refused(f"{path}:{number}: unparsed line")
    if not activity:
        raise Refused(f"{path}: no activity")
    return activity


def read_clock_ports(path):
    ports = re.findall(r"create(?:_generated)?_clock .*\[get_ports \{?([^}\]]+)\}?\]\s*$",
                       need(path).read_text(), flags=re.M)
    if not ports:
        raise Refused(f"{path}: no clock on a port")
    return [p.strip() for p in ports]


def read_libraries(path):
    match = re.search(r"set ::so::libs \[list (.*)\]", need(path).read_text())
    if not match:
        raise Refused(f"{path}: no ::so::libs")
    return [pathlib.Path(p) for p in re.findall(r'"([^"]+)"', match.group(1))]


def read_registers(path):
    enabled = {}
    arrays = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "==":
            arrays = "arrays" in line
            continue
        if arrays and len(fields) == 3:
            enabled[fields[0]] = "array"
        elif not arrays and len(fields) == 4 and fields[0].startswith("$"):
            if fields[0].startswith("$mem"):
                continue
            name = re.sub(r"\[\d+\]", "", fields[2])
            if fields[0] in ("$dffe", "$adffe", "$sdffe", "$sdffce"):
                enabled[name] = fields[0]
            else:
                enabled.setdefault(name, "")
        else:
            raise Refused(f"{path}:{number}: unparsed line")
    return enabled


# ----------------------------------------------------------------------------
#  Names
# ----------------------------------------------------------------------------
def split_name(instance, top):
    spare = SPARE_NAME.match(instance)
    if spare:
        return "spares", spare.group(1)
    name = instance[:-4] if instance.endswith("_reg") else instance
    parts = name.split(".")
    unit = []
    while len(parts) > 1 and parts[0].startswith("u_"):
        unit.append(parts.pop(0))
    register = re.sub(r"\[\d+\]", "", ".".join(parts))
    return ".".join(unit) or top, register


def unit_of(instance, top):
    if SPARE_NAME.match(instance):
        return "spares"
    parts = instance.split(".")[:-1]
    unit = []
    while parts and parts[0].startswith("u_"):
        unit.append(parts.pop(0))
    return ".".join(unit) or top


# ----------------------------------------------------------------------------
#  Analysis
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, run, registers, instances=None):
        power_dir = run / "power"
        self.rows = read_instances(instances or power_dir / "instances.tsv")
        self.report = json.loads(need(run / "report.json").read_text())
        self.netlist = Netlist(run / "layout" / "final.v")
        self.activity = read_activity(run / "activity" / "activity.tcl")
        self.clock_ports = read_clock_ports(power_dir / "mode.sdc")
        self.cells = {}
        for library in read_libraries(power_dir / "power.tcl"):
            read_liberty(library, self.cells)
        self.enabled = read_registers(registers) if registers else None
        self.top = self.netlist.top
        self.check_names()
        self.connect()

    def check_names(self):
        netlist = set(self.netlist.cell)
        table = set(self.rows)

        # Filler cells have no signal pin, so the netlist leaves them out.
        self.physical = {n for n in table - netlist
                         if self.rows[n][0] in self.cells and not self.cells[self.rows[n][0]]["pins"]}
        table -= self.physical
        if netlist != table:
            only_table = sorted(table - netlist)[:3]
            only_netlist = sorted(netlist - table)[:3]
            raise Refused(f"instances.tsv and final.v disagree: {len(table - netlist)} only in "
                          f"the table {only_table}, {len(netlist - table)} only in the netlist "
                          f"{only_netlist}")
        for name, master in self.netlist.cell.items():
            if master not in self.cells:
                raise Refused(f"no liberty cell {master} ({name})")
            if self.rows[name][0] != master:
                raise Refused(f"{name} is {master} in final.v, {self.rows[name][0]} in instances.tsv")

    def direction(self, name, pin):
        direction = self.cells[self.netlist.cell[name]]["pins"].get(pin)
        if direction is None:
            raise Refused(f"{name}: pin {pin} not in the liberty of {self.netlist.cell[name]}")
        return direction

    def connect(self):
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for port, kind in self.netlist.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
            else:
                self.sinks[port].append(("", port))
        for name, connections in self.netlist.pins.items():
            for pin, nets in connections:
                direction = self.direction(name, pin)
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise Refused(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.sinks[net].append((name, pin))
                        self.inputs[name].append((pin, net))

    def kind(self, name):
        return self.cells[self.netlist.cell[name]]["kind"]

    def pin_net(self, name, pin):
        for candidate, nets in self.netlist.pins[name]:
            if candidate == pin:
                return nets[0]
        return None

    def tied(self, net):
        driver = self.driver.get(net)
        if net is None or driver is None:
            return net is None
        name = driver[0]
        return bool(name) and self.kind(name) == "comb" and not self.inputs[name]

    def duty(self, name, pin):
        value = self.activity.get(f"{name}.{pin}")
        return None if value is None else value[1]

    def density(self, name, pin):
        value = self.activity.get(f"{name}.{pin}")
        return None if value is None else value[0]

    def power(self, name):
        return self.rows[name][4]

    # clock network
    def trace_clocks(self):
        self.clock_cells = {}
        self.children = collections.defaultdict(list)
        self.leaves = collections.defaultdict(set)
        self.leaf_parent = {}
        self.spare_gates = {}
        for port in self.clock_ports:
            if port not in self.driver:
                raise Refused(f"clock port {port} is not an input of {self.top}")
        pending = [(port, None) for port in self.clock_ports]
        seen = set()
        while pending:
            net, parent = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.sinks[net]:
                if not name:
                    continue
                kind = self.kind(name)
                if kind == "icg" and pin != "CLK":
                    continue

                # A gate with its enable tied off (a spare) has a constant output, so the
                # timer leaves it out of the clock network and its flops are not sinks.
                if kind == "icg" and self.tied(self.pin_net(name, "GATE")):
                    self.spare_gates[name] = parent
                    continue
                if kind in ("comb", "icg"):
                    if name in self.clock_cells:
                        continue
                    self.clock_cells[name] = parent
                    self.children[parent].append(name)
                    pending.extend((out, name) for out in self.outputs[name])
                else:
                    self.leaves[parent].add(name)
                    self.leaf_parent.setdefault(name, parent)

        order = []
        stack = [(child, False) for child in self.children[None]]
        while stack:
            name, done = stack.pop()
            if done:
                order.append(name)
                continue
            stack.append((name, True))
            stack.extend((child, False) for child in self.children[name])
        self.below = {}
        for name in order:
            self.below[name] = len(self.leaves[name]) + sum(self.below[c] for c in self.children[name])

        # A cell with no sink under it (a dummy load, a dangling buffer) is a load on its parent,
        # so its power goes to its parent's sinks.
        self.sinkless = 0.0
        effective = {}
        for name in order:
            effective[name] = self.power(name)
            for child in self.children[name]:
                if self.below[child] == 0:
                    effective[name] += effective[child]
        self.share = {}
        for parent, leaves in self.leaves.items():
            for leaf in leaves:
                total = 0.0
                node = parent
                while node is not None:
                    if self.below[node]:
                        total += effective[node] / self.below[node]
                    node = self.clock_cells[node]
                self.share[leaf] = total
        for name in self.children[None]:
            if self.below[name] == 0:
                self.sinkless += effective[name]
        self.gate_of = {}
        for leaf, parent in self.leaf_parent.items():
            node = parent
            while node is not None and self.kind(node) != "icg":
                node = self.clock_cells[node]
            if node is not None:
                self.gate_of[leaf] = node

    # flops and their D drivers
    def follow_buffers(self, net):
        nets = {net}
        pending = [net]
        while pending:
            for name, _pin in self.sinks[pending.pop()]:
                if name and is_buffer(self.cells[self.netlist.cell[name]]) \
                        and name not in self.clock_cells:
                    for out in self.outputs[name]:
                        if out not in nets:
                            nets.add(out)
                            pending.append(out)
        return nets

    def analyse_flops(self):
        self.flops = sorted(n for n in self.netlist.cell if self.kind(n) == "seq")
        self.hold = {}
        self.flop_duty = {}
        for flop in self.flops:
            d_net = self.pin_net(flop, "D")
            q_net = self.pin_net(flop, "Q")
            if d_net is None or d_net not in self.driver:
                continue
            driver, _pin = self.driver[d_net]
            if not driver or self.kind(driver) != "comb" or driver in self.clock_cells:
                continue
            if len(self.outputs[driver]) == 1 and self.sinks[d_net] == [(flop, "D")]:
                self.hold[flop] = driver
            master = self.netlist.cell[driver]
            if q_net is None or not re.match(r"sg13g2_mux2_\d+$", master):
                continue
            q_nets = self.follow_buffers(q_net)
            a0, a1 = self.pin_net(driver, "A0"), self.pin_net(driver, "A1")
            select = self.duty(driver, "S")
            if select is None:
                continue
            if a0 in q_nets and a1 not in q_nets:
                self.flop_duty[flop] = (select, "S high loads")
            elif a1 in q_nets and a0 not in q_nets:
                self.flop_duty[flop] = (1.0 - select, "S low loads")

    # comb cells to units
    def attribute_logic(self):
        self.flop_unit = {f: split_name(f, self.top)[0] for f in self.flops}
        labels = {}
        bits = {}

        def token(label):
            if label not in bits:
                bits[label] = 1 << len(bits)
            return bits[label]

        gate_unit = {}
        for flop, gate in self.gate_of.items():
            gate_unit.setdefault(gate, self.flop_unit[flop])
        sink_token = {}
        for net, sinks in self.sinks.items():
            mask = 0
            for name, pin in sinks:
                if not name:
                    mask |= token("ports")
                    continue
                kind = self.kind(name)
                if kind == "seq":
                    if pin in SCAN_PINS:
                        mask |= token("scan")
                    elif pin in RESET_PINS:
                        mask |= token("reset")
                    else:
                        mask |= token(self.flop_unit[name])
                elif kind == "macro":
                    mask |= token(unit_of(name, self.top))
                elif kind == "icg":
                    if name in gate_unit and pin == "GATE":
                        mask |= token(gate_unit[name])
                    else:
                        mask |= token("scan" if pin in SCAN_PINS else "spares")
            sink_token[net] = mask

        logic = [n for n in self.netlist.cell
                 if self.kind(n) == "comb" and n not in self.clock_cells]
        logic_set = set(logic)
        reach = {}
        for start in logic:
            if start in reach:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    mask = 0
                    for net in self.outputs[name]:
                        mask |= sink_token.get(net, 0)
                        for sink, _pin in self.sinks[net]:
                            if sink in logic_set:
                                mask |= reach.get(sink, 0)
                    reach[name] = mask
                    continue
                if name in reach:
                    continue
                reach[name] = 0
                stack.append((name, True))
                for net in self.outputs[name]:
                    for sink, _pin in self.sinks[net]:
                        if sink in logic_set and sink not in reach:
                            stack.append((sink, False))

        names = {bit: label for label, bit in bits.items()}
        side = token("scan") | token("reset")
        for name in logic:
            mask = reach[name]
            if mask & ~side:
                mask &= ~side
            found = [names[1 << i] for i in range(mask.bit_length()) if mask >> i & 1]
            if SPARE_NAME.match(name):
                labels[name] = "spares"
            elif not found:
                labels[name] = "(no load)"
            elif len(found) == 1:
                labels[name] = found[0]
            else:
                labels[name] = "(shared)"
        self.logic_unit = labels


# ----------------------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------------------
def micro(value):
    return f"{value * 1e6:.2f}"


def milli(value):
    return f"{value * 1e3:.3f}"


def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(r[i])) for r in cells) for i in range(len(header))]
    rule = "+" + "+".join("-" * (w + 2) for w in widths) + "+"
    head_rule = "+" + "+".join("=" * (w + 2) for w in widths) + "+"

    def line(row):
        return "| " + " | ".join(str(v).ljust(w) for v, w in zip(row, widths)) + " |"

    out = [rule, line(header), head_rule]
    for row in rows:
        out += [line(row), rule]
    return "\n".join(out)


def tsv_table(title, header, rows):
    return "\n".join([f"# {title}", "\t".join(header)] + ["\t".join(map(str, r)) for r in rows])


def groups_table(design):
    groups = collections.OrderedDict()
    for flop in design.flops:
        unit, register = split_name(flop, design.top)
        group = groups.setdefault((unit, register), {
            "bits": 0, "gated": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
            "clock": 0.0, "hold": 0.0, "duty": [], "polarity": set(), "gates": set(),
            "muxed": 0})
        _master, internal, switching, leakage, _total = design.rows[flop]
        group["bits"] += 1
        group["internal"] += internal
        group["switching"] += switching
        group["leakage"] += leakage
        group["clock"] += design.share.get(flop, 0.0)
        if flop in design.hold:
            group["hold"] += design.power(design.hold[flop])
        if flop in design.gate_of:
            group["gated"] += 1
            group["gates"].add(design.gate_of[flop])
        elif flop in design.flop_duty:
            duty, polarity = design.flop_duty[flop]
            group["duty"].append(duty)
            group["polarity"].add(polarity)
            group["muxed"] += 1
    for (unit, register), group in groups.items():
        if group["gates"]:
            duties = [design.duty(g, "GATE") for g in group["gates"]]
            if any(d is None for d in duties):
                raise Refused(f"no GATE activity for a gate of {unit}.{register}")
            group["enable"] = sum(duties) / len(duties)
            group["source"] = f"GATE pin, {len(group['gates'])} gates"
        elif group["duty"] and group["muxed"] == group["bits"]:
            group["enable"] = sum(group["duty"]) / len(group["duty"])
            group["source"] = "mux2 " + "/".join(sorted(group["polarity"]))
        elif group["duty"]:
            group["enable"] = sum(group["duty"]) / len(group["duty"])
            group["source"] = (f"mux2 on {group['muxed']} of {group['bits']} bits, "
                               + "/".join(sorted(group["polarity"])))
        else:
            group["enable"] = None
            group["source"] = "n/a"
        if design.enabled is None:
            group["rtl"] = "?"
        else:
            full = register if unit == design.top else f"{unit}.{register}"
            kind = design.enabled.get(full)
            if kind is None:
                kind = design.enabled.get(re.sub(r"\.g_\w+", "", full))
            group["rtl"] = "yes" if kind and kind != "" else ("no" if kind is not None else "?")
        group["total"] = (group["internal"] + group["switching"] + group["leakage"]
                          + group["clock"] + group["hold"])
    return groups


def gated_text(group):
    if group["gated"] == 0:
        return "no"
    return "yes" if group["gated"] == group["bits"] else f"{group['gated']}/{group['bits']}"


def duty_text(group):
    return "n/a" if group["enable"] is None else f"{group['enable']:.3f}"


GROUP_HEADER = ["unit", "register", "bits", "gated", "rtl enable", "flop internal uW",
                "flop switching uW", "clock share uW", "hold mux uW", "total uW",
                "enable duty", "duty source"]


def group_rows(groups):
    rows = []
    for (unit, register), g in sorted(groups.items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, register, g["bits"], gated_text(g), g["rtl"], micro(g["internal"]),
                     micro(g["switching"]), micro(g["clock"]), micro(g["hold"]),
                     micro(g["total"]), duty_text(g), g["source"]])
    return rows


def unit_table(design):
    units = collections.defaultdict(lambda: collections.Counter())
    counted = set()
    for flop in design.flops:
        unit = design.flop_unit[flop]
        units[unit]["flops"] += design.power(flop)
        units[unit]["clock share"] += design.share.get(flop, 0.0)
        counted.add(flop)
        if flop in design.hold:
            units[unit]["hold muxes"] += design.power(design.hold[flop])
            counted.add(design.hold[flop])
    for name, kind in ((n, design.kind(n)) for n in design.netlist.cell):
        if kind == "macro":
            unit = unit_of(name, design.top)
            units[unit]["memories"] += design.power(name)
            units[unit]["clock share"] += design.share.get(name, 0.0)
            counted.add(name)
    for name in design.spare_gates:
        units["spares"]["clock share"] += design.power(name)
        counted.add(name)
    clock_total = sum(design.power(n) for n in design.clock_cells)
    units["(clock, no sink)"]["clock share"] += design.sinkless
    for name, unit in design.logic_unit.items():
        if name in counted:
            continue
        units[unit]["other comb"] += design.power(name)
        counted.add(name)
    for name in list(design.netlist.cell) + sorted(design.physical):
        if name not in counted and name not in design.clock_cells:
            units["(physical)"]["other comb"] += design.power(name)
    kinds = ["flops", "clock share", "hold muxes", "other comb", "memories"]
    rows = []
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        values = units[unit]
        rows.append([unit] + [milli(values[k]) for k in kinds] + [milli(sum(values.values()))])
    total = collections.Counter()
    for values in units.values():
        total.update(values)
    rows.append(["total"] + [milli(total[k]) for k in kinds] + [milli(sum(total.values()))])
    return ["unit"] + [f"{k} mW" for k in kinds] + ["total mW"], rows, sum(total.values()), clock_total


def reconcile(design, unit_total):
    figures = design.report.get("figures", {})
    table_total = sum(row[4] for row in design.rows.values())
    classes = collections.Counter()
    for name in design.netlist.cell:
        kind = design.kind(name)
        if kind == "macro":
            classes["macro_power_mw"] += design.power(name)
        elif name in design.clock_cells or (not design.outputs[name] and kind != "seq"
                                             and design.power(name) == 0.0):
            classes["clock_power_mw"] += design.power(name)
        elif kind == "seq":
            classes["sequential_power_mw"] += design.power(name)
        else:
            classes["combinational_power_mw"] += design.power(name)
    rows = []
    failed = []
    for key, title, value in (
            ("power_mw", "total (instances.tsv)", table_total),
            ("power_mw", "total (unit table)", unit_total),
            ("clock_power_mw", "clock network", classes["clock_power_mw"]),
            ("sequential_power_mw", "sequential", classes["sequential_power_mw"]),
            ("combinational_power_mw", "combinational", classes["combinational_power_mw"]),
            ("macro_power_mw", "memories", classes["macro_power_mw"])):
        signed = figures.get(key)
        if not isinstance(signed, (int, float)):
            raise Refused(f"report.json has no figure {key}")
        residual = value * 1e3 - signed
        share = residual / signed if signed else 0.0
        rows.append([title, f"{signed:.3f}", f"{value * 1e3:.3f}", f"{residual:+.4f}",
                     f"{100 * share:+.3f}"])
        if abs(share) > TOLERANCE:
            failed.append(f"{title}: {value * 1e3:.3f} mW against the sign-off's {signed:.3f} mW")
    return ["figure", "sign-off mW", "this script mW", "residual mW", "residual %"], rows, failed


def fit(samples):
    # least squares without an intercept: power = sum(coefficient * density)
    size = len(samples[0][0])
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for features, value in samples:
        for i in range(size):
            right[i] += features[i] * value
            for j in range(size):
                normal[i][j] += features[i] * features[j]
    for i in range(size):
        pivot = max(range(i, size), key=lambda r: abs(normal[r][i]))
        normal[i], normal[pivot] = normal[pivot], normal[i]
        right[i], right[pivot] = right[pivot], right[i]
        if normal[i][i] == 0.0:
            raise Refused("flop power fit is singular")
        for r in range(size):
            if r != i:
                factor = normal[r][i] / normal[i][i]
                normal[r] = [a - factor * b for a, b in zip(normal[r], normal[i])]
                right[r] -= factor * right[i]
    return [right[i] / normal[i][i] for i in range(size)]


def costs(design, groups):
    out = {}
    gates = [n for n in design.netlist.cell if design.kind(n) == "icg"]
    spares = [g for g in gates if g in design.spare_gates]
    active = [g for g in gates if g not in design.spare_gates and design.below.get(g)]
    if not spares or not active:
        raise Refused("no spare or no working clock gate to measure")
    spare_power = [design.power(g) for g in spares]
    out["spare"] = (len(spares), sum(spare_power) / len(spares), min(spare_power), max(spare_power))

    gate_rows = []
    for gate in active:
        subtree = []
        stack = list(design.children[gate])
        while stack:
            name = stack.pop()
            subtree.append(name)
            stack.extend(design.children[name])
        gate_rows.append((gate, design.power(gate), sum(design.power(n) for n in subtree),
                          design.duty(gate, "GATE"), design.density(gate, "GCLK"),
                          design.below[gate]))
    if any(r[3] is None or r[4] is None for r in gate_rows):
        raise Refused("a working clock gate has no GATE or GCLK activity")
    out["gates"] = gate_rows
    spare_mean = out["spare"][1]
    slope = fit([((r[3],), r[1] - spare_mean) for r in gate_rows])[0]
    buffer_slope = fit([((r[3] * r[5],), r[2]) for r in gate_rows])[0]
    out["gate_slope"] = slope
    out["buffer_slope"] = buffer_slope

    buffers = collections.defaultdict(list)
    for name in design.clock_cells:
        if design.kind(name) != "comb":
            continue
        fanout = sum(len(design.sinks[n]) for n in design.outputs[name])
        bin_ = next(b for b in FANOUT_BINS if b[0] <= fanout <= b[1]) if fanout else (0, 0)
        buffers[(design.netlist.cell[name], bin_)].append((design.power(name), fanout))
    out["buffers"] = buffers

    samples = []
    by_clock = collections.defaultdict(list)
    for flop in design.flops:
        if design.netlist.cell[flop] != "sg13g2_sdfrbpq_1":
            continue
        clock = design.density(flop, "CLK")
        q = design.density(flop, "Q")
        d = design.density(flop, "D")
        if None in (clock, q, d):
            continue
        samples.append(((clock, q, d), design.rows[flop][1]))
        root = design.leaf_parent.get(flop)
        while root is not None and design.clock_cells[root] is not None:
            root = design.clock_cells[root]
        by_clock[(flop in design.gate_of, clock)].append(flop)
    if len(samples) < 100:
        raise Refused("too few flops with activity to fit the clock-pin power")
    out["flop_fit"] = fit(samples)
    ungated = [f for f in design.flops if f not in design.gate_of and f in design.share
               and design.netlist.cell[f] == "sg13g2_sdfrbpq_1"
               and design.density(f, "CLK") and design.density(f, "CLK") > 2e8]
    quiet = [f for f in ungated if design.density(f, "Q") == 0 and design.density(f, "D") == 0]
    out["quiet"] = (len(quiet), sum(design.rows[f][1] for f in quiet) / max(1, len(quiet)))
    out["clock_density"] = sum(design.density(f, "CLK") for f in ungated) / len(ungated)
    leaf = []
    for flop in ungated:
        parent = design.leaf_parent[flop]
        if parent is not None and design.below[parent]:
            leaf.append(design.power(parent) / design.below[parent])
    out["leaf_share"] = sum(leaf) / len(leaf)
    out["tree_share"] = sum(design.share[f] for f in ungated) / len(ungated)
    gated = [f for f in design.flops if f in design.gate_of]
    out["gated_flop"] = (sum(design.rows[f][1] for f in gated) / max(1, len(gated)),
                         sum(design.share.get(f, 0.0) for f in gated) / max(1, len(gated)),
                         sum(design.density(f, "CLK") or 0.0 for f in gated) / max(1, len(gated)))
    out["ungated_flop"] = (sum(design.rows[f][1] for f in ungated) / len(ungated),
                           out["tree_share"])
    muxes = [g["hold"] / g["bits"] for g in groups.values()
             if g["gated"] == 0 and g["enable"] is not None and g["rtl"] != "no"]
    out["hold_per_bit"] = sorted(muxes)[len(muxes) // 2] if muxes else 0.0
    return out


# Gating N flops at enable duty d removes their clock pins and their share of the
# ungated tree, and adds the gate (one more sink on that tree) and a gated subtree
# built the way the register file's was.
def per_flop(cost, duty, hold):
    pin = cost["flop_fit"][0] * cost["clock_density"]
    return (1.0 - duty) * pin + cost["tree_share"] - duty * cost["buffer_slope"] + hold


def per_gate(cost, duty):
    return cost["spare"][1] + cost["gate_slope"] * duty + cost["tree_share"]


def rule(cost, duty, bits, hold):
    return bits * per_flop(cost, duty, hold) - per_gate(cost, duty)


def least_bits(cost, duty, hold):
    saved = per_flop(cost, duty, hold)
    if saved <= 0:
        return None
    return max(1, math.floor(per_gate(cost, duty) / saved) + 1)


def highest_duty(cost, bits, hold):
    low, high = 0.0, 1.0
    if rule(cost, 0.0, bits, hold) <= 0:
        return None
    for _ in range(50):
        middle = (low + high) / 2
        if rule(cost, middle, bits, hold) > 0:
            low = middle
        else:
            high = middle
    return low


def cost_tables(cost):
    tables = []
    count, mean, low, high = cost["spare"]
    gate_rows = cost["gates"]
    gate_mean = sum(r[1] for r in gate_rows) / len(gate_rows)
    duty_mean = sum(r[3] for r in gate_rows) / len(gate_rows)
    buffer_mean = sum(r[2] for r in gate_rows) / len(gate_rows)
    sinks_mean = sum(r[5] for r in gate_rows) / len(gate_rows)
    pin = cost["flop_fit"][0] * cost["clock_density"]
    rows = [
        ["spare sg13g2_slgcp_1, enable low", count, micro(mean), f"{micro(low)} to {micro(high)}"],
        ["working clock gate, enable active", len(gate_rows), micro(gate_mean),
         f"GATE duty {duty_mean:.3f}, gate = {micro(mean)} + {micro(cost['gate_slope'])} x duty"],
        ["buffers under a working gate", len(gate_rows), micro(buffer_mean),
         f"{sinks_mean:.0f} flops each, {micro(cost['buffer_slope'])} x duty per flop"],
        ["flop clock pin, ungated", "", micro(pin),
         f"fit {cost['flop_fit'][0] * 1e15:.3f} fJ per clock transition "
         f"at {cost['clock_density'] / 1e6:.1f} M transitions/s"],
        ["flop internal, ungated, Q and D quiet", cost["quiet"][0], micro(cost["quiet"][1]), ""],
        ["flop internal, ungated, mean", "", micro(cost["ungated_flop"][0]), ""],
        ["flop internal, gated, mean", "", micro(cost["gated_flop"][0]),
         f"CLK {cost['gated_flop'][2] / 1e6:.1f} M transitions/s"],
        ["clock share per flop, ungated", "", micro(cost["ungated_flop"][1]),
         f"leaf buffer part {micro(cost['leaf_share'])}"],
        ["clock share per flop, gated", "", micro(cost["gated_flop"][1]), "gate and buffers included"],
        ["hold mux per bit, median group", "", micro(cost["hold_per_bit"]), ""],
    ]
    tables.append(("Gating cost figures", ["item", "count", "uW", "note"], rows))

    rows = []
    for (master, bin_), items in sorted(cost["buffers"].items()):
        label = "0" if bin_ == (0, 0) else (f"{bin_[0]}" if bin_[0] == bin_[1] else
                                             f"{bin_[0]}+" if bin_[1] > 10**6 else
                                             f"{bin_[0]}-{bin_[1]}")
        power = sum(p for p, _ in items) / len(items)
        fanout = sum(f for _, f in items) / len(items)
        rows.append([master, label, len(items), micro(power), f"{fanout:.1f}",
                     micro(power / fanout) if fanout else "n/a"])
    tables.append(("Clock buffers by master and fanout",
                   ["master", "fanout", "count", "uW each", "mean fanout", "uW per sink"], rows))

    rows = []
    for duty in DUTY_STEPS:
        rows.append([f"{duty:.2f}", micro((1.0 - duty) * pin),
                     micro(cost["tree_share"] - duty * cost["buffer_slope"]),
                     micro(per_flop(cost, duty, 0.0)), micro(per_gate(cost, duty)),
                     least_bits(cost, duty, 0.0) or "none",
                     least_bits(cost, duty, cost["hold_per_bit"]) or "none"])
    tables.append(("Saving per flop and least group size",
                   ["duty", "clock pin saved uW", "tree saved less subtree uW",
                    "net saved per flop uW", "gate cost uW", "least bits",
                    "least bits, hold mux removed"], rows))

    rows = []
    for bits in SIZE_STEPS:
        plain = highest_duty(cost, bits, 0.0)
        muxed = highest_duty(cost, bits, cost["hold_per_bit"])
        rows.append([bits, "none" if plain is None else f"{plain:.3f}",
                     "none" if muxed is None else f"{muxed:.3f}"])
    tables.append(("Highest duty at which a gate saves power",
                   ["bits", "highest duty", "highest duty, hold mux removed"], rows))
    return tables


# ----------------------------------------------------------------------------
#  Rise of one configuration over another
# ----------------------------------------------------------------------------
def read_tables(path):
    tables, title, header, heading = {}, None, None, None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line:
            title = header = None
        elif line.startswith("# "):
            if heading is None and not tables and title is None and line.startswith("# sign-off run "):
                heading = line[2:]
            else:
                title = line[2:]
        elif title is None:
            raise Refused(f"{path}:{number}: unparsed line")
        elif header is None:
            header = line.split("\t")
            tables[title] = (header, [])
        else:
            fields = line.split("\t")
            if len(fields) != len(header):
                raise Refused(f"{path}:{number}: unparsed line")
            tables[title][1].append(fields)
    if heading is None:
        raise Refused(f"{path}: no sign-off run named on its first line")
    for title in ("Register groups", "Power by unit and kind", "Reconciliation with the sign-off"):
        if title not in tables:
            raise Refused(f"{path}: no table {title}")
    return heading, tables


def number(path, text):
    try:
        return float(text)
    except ValueError:
        raise Refused(f"{path}: '{text}' is no number") from None


def rise(base_path, other_path, top):
    (base_heading, base), (other_heading, other) = read_tables(base_path), read_tables(other_path)
    print(f"{other_heading}")
    print(f"less {base_heading}")
    print()

    def signed_total(path, tables):
        for row in tables["Reconciliation with the sign-off"][1]:
            if row[0] == "total (instances.tsv)":
                return number(path, row[1])
        raise Refused(f"{path}: no sign-off total")

    base_total, other_total = signed_total(base_path, base), signed_total(other_path, other)
    print(f"sign-off power {base_total:.3f} mW to {other_total:.3f} mW, {other_total - base_total:+.3f} mW")
    print()

    header, _ = base["Power by unit and kind"]
    if other["Power by unit and kind"][0] != header:
        raise Refused(f"{base_path} and {other_path} have different unit columns")
    units = {}
    for side, (path, tables) in enumerate(((base_path, base), (other_path, other))):
        for row in tables["Power by unit and kind"][1]:
            units.setdefault(row[0], [[0.0] * (len(header) - 1), [0.0] * (len(header) - 1)])
            units[row[0]][side] = [number(path, value) for value in row[1:]]
    rows = []
    for unit, (before, after) in units.items():
        rows.append([unit] + [f"{b - a:+.3f}" for a, b in zip(before, after)] + [f"{before[-1]:.3f}"])
    rows.sort(key=lambda row: (row[0] == "total", -abs(float(row[-2]))))
    tables = [("Rise by unit and kind", header + [f"{header[-1]} before"], rows)]

    groups = {}
    for side, (path, tables_of) in enumerate(((base_path, base), (other_path, other))):
        columns = tables_of["Register groups"][0]
        bits, total = columns.index("bits"), columns.index("total uW")
        for row in tables_of["Register groups"][1]:
            entry = groups.setdefault((row[0], row[1]), [[0, 0.0], [0, 0.0]])
            entry[side] = [int(number(path, row[bits])), number(path, row[total])]
    rows = []
    for (unit, register), ((bits, power), (bits_after, power_after)) in groups.items():
        rows.append([unit, register, bits, bits_after, f"{power:.2f}", f"{power_after:.2f}",
                     f"{power_after - power:+.2f}"])
    rows.sort(key=lambda row: -abs(float(row[-1])))
    shown = rows[:top]
    rest = rows[top:]
    if rest:
        shown.append(["others", f"{len(rest)} groups", sum(row[2] for row in rest), sum(row[3] for row in rest),
                      f"{sum(float(row[4]) for row in rest):.2f}", f"{sum(float(row[5]) for row in rest):.2f}",
                      f"{sum(float(row[6]) for row in rest):+.2f}"])
    tables.append((f"Rise by register group, largest {top}",
                   ["unit", "register", "bits before", "bits after", "uW before", "uW after", "rise uW"], shown))

    unit_rise = sum(float(row[-2]) for row in tables[0][2] if row[0] != "total")
    if abs(unit_rise - (other_total - base_total)) > TOLERANCE * max(base_total, other_total):
        raise Refused(f"the units rise by {unit_rise:.3f} mW, the sign-off totals by {other_total - base_total:.3f} mW")
    for title, header, rows in tables:
        print(title)
        print(rst_table(header, rows))
        print()
    print(f"power_groups: rise of {other_total - base_total:+.3f} mW reconciled within 1 %")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, nargs="?", help="sign-off run folder")
    parser.add_argument("--rise", type=pathlib.Path, nargs=2, metavar=("BASE", "OTHER"),
                        help="tables of two configurations written by --tsv, to print OTHER less BASE")
    parser.add_argument("--registers", type=pathlib.Path,
                        help="register list of the RTL read (kind width name enable)")
    parser.add_argument("--instances", type=pathlib.Path,
                        help="per-instance power table in place of the run's own")
    parser.add_argument("--tsv", type=pathlib.Path)
    parser.add_argument("--rst", type=pathlib.Path)
    parser.add_argument("--top", type=int, default=20)
    signoff_run.add_arguments(parser)
    args = parser.parse_args()

    if args.rise:
        try:
            return rise(*args.rise, args.top)
        except Refused as error:
            print(f"FAIL power_groups: {error}", file=sys.stderr)
            return 1
    if args.run is None:
        parser.error("a run folder or --rise is needed")

    heading = None
    try:
        if args.config:
            heading = signoff_run.heading(args.config, str(args.run))
            print(heading)
        design = Design(args.run, args.registers, args.instances)
        design.trace_clocks()
        design.analyse_flops()
        design.attribute_logic()
        groups = groups_table(design)
        unit_header, unit_rows, unit_total, _clock = unit_table(design)
        check_header, check_rows, failed = reconcile(design, unit_total)
        cost = costs(design, groups)
        tables = [("Register groups", GROUP_HEADER, group_rows(groups)),
                  ("Power by unit and kind", unit_header, unit_rows),
                  ("Reconciliation with the sign-off", check_header, check_rows)]
        tables += cost_tables(cost)
    except (Refused, signoff_run.WrongRun) as error:
        print(f"FAIL power_groups: {error}", file=sys.stderr)
        return 1

    candidates = [(k, g) for k, g in groups.items()
                  if g["gated"] == 0 and g["rtl"] != "no" and (g["enable"] is not None or g["rtl"] == "yes")]
    candidates.sort(key=lambda item: -item[1]["total"])
    top_rows = [[u, r, g["bits"], g["rtl"], micro(g["total"]), micro(g["total"] / g["bits"]),
                 duty_text(g), g["source"]] for (u, r), g in candidates[:args.top]]
    tables.insert(1, (f"Largest {args.top} ungated enabled groups",
                      ["unit", "register", "bits", "rtl enable", "total uW", "uW per bit",
                       "enable duty", "duty source"], top_rows))

    first = [heading] if heading else []
    if args.tsv:
        args.tsv.write_text("\n\n".join([f"# {line}" for line in first] + [tsv_table(*t) for t in tables]) + "\n")
    if args.rst:
        args.rst.write_text("\n\n".join(first + [f"{title}\n\n{rst_table(header, rows)}"
                                                 for title, header, rows in tables]) + "\n")
    for title, header, rows in tables:
        if title == "Register groups":
            print(f"Register groups: {len(rows)} groups, {sum(r[2] for r in rows)} flops")
        else:
            print(title)
            print(rst_table(header, rows))
        print()
    if failed:
        for line in failed:
            print(f"FAIL power_groups: does not reconcile: {line}", file=sys.stderr)
        return 1
    print("power_groups: reconciled within 1 %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
