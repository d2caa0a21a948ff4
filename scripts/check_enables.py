#!/usr/bin/env python3
# ============================================================================
#  check_enables.py    Clock-gate enables against the release 1.2 RTL
# ============================================================================
import argparse
import fnmatch
import collections
import json
import pathlib
import re
import shutil
import subprocess
import sys

REFUSED = 3
UNABLE = 2

TOP = "wombat_ppe"
GATE_CELL = re.compile(r"^(sg13g2_s?lgcp_\d+|sky130_fd_sc_hd__s?dlclkp_\d+)$")
GENERATE_ROW = re.compile(r"^(.*\.)[A-Za-z_][A-Za-z0-9_$]*\[(\d+)\]\.([A-Za-z_][A-Za-z0-9_$]*)$")

# Enable terms of each flop kind, as Yosys defines the kinds
FLOP_TERMS = {
    "$dff":    (),
    "$adff":   (),
    "$sdff":   (),
    "$aldff":  (),
    "$dffsr":  (),
    "$dffe":   ("EN",),
    "$adffe":  ("EN",),
    "$aldffe": ("EN",),
    "$dffsre": ("EN",),
    "$sdffce": ("EN",),
    "$sdffe":  ("EN", "SRST"),
}
STATE_CELLS = set(FLOP_TERMS) | {"$ff", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}


class Unable(Exception):
    pass


# ----------------------------------------------------------------------------
#  Yosys runs
# ----------------------------------------------------------------------------
def run_yosys(script, log_path, timeout):
    command = ["yosys", "-q", "-l", str(log_path), "-s", str(script)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Unable("yosys is not on the PATH")
    except subprocess.TimeoutExpired:
        raise Unable(f"yosys ran past {timeout} s on {script}")
    if result.returncode != 0:
        raise Unable(f"yosys ended with status {result.returncode} on {script}: "
                     + last_error(log_path, result.stderr + result.stdout))


def last_error(log_path, output):
    text = log_path.read_text(errors="replace") if log_path.is_file() else ""
    lines = [line.strip() for line in (text + "\n" + output).splitlines() if line.strip()]
    errors = [line for line in lines if re.search(r"\berror\b", line, re.IGNORECASE)]
    return (errors or lines or ["no output"])[-1]


def log_problems(path):
    # Any warning stops the check, since a pass must rest on a clean read
    problems = []
    for line in path.read_text(errors="replace").splitlines():
        if re.match(r"^Build succeeded: 0 errors, 0 warnings$", line):
            continue
        if re.search(r"\b(warning|error)\b", line, re.IGNORECASE):
            problems.append(line.strip())
    if problems:
        raise Unable(f"{len(problems)} warnings in {path}, first: {problems[0]}")


def read_script(sources, liberties, threads, json_path, check_path, memories_path, implicit_memories):
    lines = [f"read_liberty -lib {lib}" for lib in liberties]
    memories = "" if implicit_memories else " --no-implicit-memories"
    lines += [
        f"read_slang --top {TOP} -G THREADS={threads} --ignore-assertions{memories} " + " ".join(map(str, sources)),
        f"hierarchy -check -top {TOP}",
        "proc",
        "flatten",
        f"tee -q -o {check_path} check -assert",
        "opt_clean",
        "memory_collect",
        f"tee -q -o {memories_path} select -list t:$mem_v2",
        "memory_map",
        "opt_expr",
        "opt_merge",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {json_path}",
    ]
    return "\n".join(lines) + "\n"


def release_sources(commit, folder, repository):
    # The release RTL is taken from git, never from the working tree
    def git(*arguments):
        try:
            return subprocess.run(["git", "-C", str(repository)] + list(arguments),
                                  capture_output=True, check=True).stdout
        except FileNotFoundError:
            raise Unable("git is not on the PATH")
        except subprocess.CalledProcessError as error:
            raise Unable(f"git {' '.join(arguments)} failed: {error.stderr.decode(errors='replace').strip()}")

    if folder.exists():
        shutil.rmtree(folder)
    paths = git("ls-tree", "-r", "--name-only", commit, "rtl").decode().split()
    if not paths:
        raise Unable(f"no rtl folder in {commit}")
    for path in paths:
        target = folder / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(git("show", f"{commit}:{path}"))
    return kit_sources(folder / "rtl")


def kit_sources(rtl):
    if not rtl.is_dir():
        raise Unable(f"no RTL folder {rtl}")
    sources = sorted(rtl.glob("*.sv")) + sorted((rtl / "ihp").glob("*.sv"))
    if not any(path.name == f"{TOP}.sv" for path in sources):
        raise Unable(f"no {TOP}.sv in {rtl}")
    return sources


# ----------------------------------------------------------------------------
#  Netlist of one release
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, label):
        self.label = label
        try:
            design = json.loads(path.read_text())
            module = design["modules"][TOP]
        except (OSError, ValueError, KeyError) as error:
            raise Unable(f"cannot read {path}: {error}")
        self.cells = module["cells"]
        self.ports = module["ports"]

        self.aliases = collections.defaultdict(list)
        self.hidden = {}
        self.wires = {name: (len(net["bits"]), net["bits"]) for name, net in module["netnames"].items()}
        for name, net in module["netnames"].items():
            if net.get("hide_name") or name.startswith("$"):
                for bit in net["bits"]:
                    self.hidden.setdefault(bit, name)
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].append((name, index, len(net["bits"])))

        self.inputs = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = (name, index)

        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, pin, index)

        self.memories = [name for name, cell in self.cells.items() if cell["type"].startswith("$mem")]
        self.gates = {name: cell for name, cell in self.cells.items() if GATE_CELL.match(cell["type"])}
        self.flops = {name: cell for name, cell in self.cells.items() if cell["type"] in STATE_CELLS}

    def flop_bits(self):
        for name, cell in self.flops.items():
            for index, bit in enumerate(cell["connections"]["Q"]):
                yield name, index, bit

    # Gates between a flop and its clock port, nearest first
    def clock_path(self, bit):
        gates = []
        while True:
            if bit in self.inputs:
                return gates, self.inputs[bit][0]
            source = self.driver.get(bit)
            if source is None or source[0] not in self.gates or source[1] != "GCLK":
                what = "undriven" if source is None else f"{self.cells[source[0]]['type']} {source[0]}"
                return gates, f"?{what}"
            gates.append(source[0])
            bit = self.gates[source[0]]["connections"]["CLK"][0]
            if len(gates) > 8:
                return gates, "?loop"


def display_names(netlist, bit, arrays, shapes):
    names = []
    for wire, index, width in netlist.aliases.get(bit, []):
        names.append(f"{wire}[{index}]")
        leaf = wire.rsplit(".", 1)[-1]
        shape = shapes.get(leaf)
        if shape and not isinstance(shape, str):
            rows, row_width, left, right = shape
            if row_width == 0 and width % rows == 0:
                row_width = width // rows
            if rows * row_width != width:
                continue
            slot, offset = divmod(index, row_width)
            row = right + slot if left >= right else right - slot
            names.append(f"{wire}[{row}][{offset}]")
        row = GENERATE_ROW.match(wire)
        if row:
            base = row.group(1) + row.group(3)
            array = arrays.get(base)
            if array and width == array[1] and int(row.group(2)) < array[0]:
                names.append(f"{base}[{row.group(2)}][{index}]")
    return names


# ----------------------------------------------------------------------------
#  Row order of arrays, from their declarations
# ----------------------------------------------------------------------------
# A flat wire does not tell which bits hold row 0: that depends on whether the
# rows are packed or unpacked and on the direction of their range, so it is
# read from the declaration in the flop's own source file.
DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?([A-Za-z_][A-Za-z0-9_]*)\b(?:\s+(?:signed|unsigned))?"
                         r"((?:\s*\[[^\]]*\])*)\s*([A-Za-z_][^;]*)$", re.S)
TYPEDEF = re.compile(r"(?:\}\s*|typedef\s+[^;{}]*?\b)([A-Za-z_][A-Za-z0-9_]*)\s*;")
CONSTANT = re.compile(r"^\s*localparam\s+(?:int\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*=\s*(\d+)\s*$")
SHAPES = {}


def evaluate(text, constants):
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: str(constants.get(match.group(0), "?")), text)
    if not re.match(r"^[\d\s()+\-*/]+$", expression):
        raise ValueError(text)
    return int(eval(expression, {"__builtins__": {}}))


def bounds(dimension, constants):
    inside = dimension.strip()[1:-1]
    if ":" in inside:
        left, right = inside.split(":")
        return evaluate(left, constants), evaluate(right, constants)
    return 0, evaluate(inside, constants) - 1


def file_shapes(path, threads):
    """Declared names of one file -> (rows, row width, left, right) or a reason."""
    if path in SHAPES:
        return SHAPES[path]
    shapes = {}
    try:
        text = pathlib.Path(path).read_text(errors="replace")
    except OSError:
        SHAPES[path] = shapes
        return shapes
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    constants = {"THREADS": threads}
    types = {"logic", "reg", "bit"} | set(TYPEDEF.findall(text))
    statements = text.split(";")
    for statement in statements:
        match = CONSTANT.match(statement)
        if match:
            constants[match.group(1)] = int(match.group(2))
    for statement in statements:
        match = DECLARATION.match(statement)
        if not match or match.group(1) not in types or "=" in match.group(3) or "(" in match.group(3):
            continue
        typed = match.group(1) not in ("logic", "reg", "bit")
        packed = re.findall(r"\[[^\]]*\]", match.group(2))
        for item in match.group(3).split(","):
            parts = re.match(r"^\s*([A-Za-z_][A-Za-z0-9_]*)((?:\s*\[[^\]]*\])*)\s*$", item)
            if not parts:
                continue
            name = parts.group(1)
            unpacked = re.findall(r"\[[^\]]*\]", parts.group(2))
            dimensions = unpacked[:1] + packed if unpacked else packed
            try:
                sizes = [bounds(dimension, constants) for dimension in dimensions]
            except ValueError as error:
                shape = f"cannot evaluate {error} in {path}"
            else:
                if len(unpacked) > 1:
                    shape = f"{len(unpacked)} unpacked dimensions in {path}"
                elif len(sizes) >= 2 or (typed and sizes):
                    # The width of a named type is not read here, so it is
                    # taken from the wire, zero standing for it.
                    left, right = sizes[0]
                    row_width = 0 if typed else 1
                    for high, low in sizes[1:]:
                        row_width *= abs(high - low) + 1
                    shape = (abs(left - right) + 1, row_width, left, right)
                elif len(sizes) == 1:
                    left, right = sizes[0]
                    shape = ("vector", abs(left - right) + 1, left, right)
                else:
                    shape = None
            if name in shapes and shapes[name] != shape:
                shape = f"{name} is declared twice in {path}"
            shapes[name] = shape
    SHAPES[path] = shapes
    return shapes


def flop_shapes(cell, arrays, threads):
    # A vector of one-bit rows is an array where release 1.2 had one
    shapes = {}
    for source in cell.get("attributes", {}).get("src", "").split("|"):
        path = source.rsplit(":", 1)[0]
        if not path:
            continue
        for name, shape in file_shapes(path, threads).items():
            if isinstance(shape, tuple) and shape[0] == "vector":
                widths = {width for array, (rows, width) in arrays.items() if array.rsplit(".", 1)[-1] == name}
                shape = (shape[1], 1, shape[2], shape[3]) if widths == {1} else None
            if shape is not None:
                shapes[name] = shape
    assigned = assigned_names(cell)
    return {name: shape for name, shape in shapes.items() if name in assigned}


def preferred(names, assigned=frozenset(), scope=""):
    # A name in the scope of the flop's gate, and assigned in the flop's own
    # source file, is the register's, the others are copies on ports. The
    # deepest name decides between the rest.
    def leaf(name):
        return re.sub(r"(\[\d+\])+$", "", name).rsplit(".", 1)[-1]

    def shared(name):
        count = 0
        for mine, theirs in zip(name.split(".")[:-1], scope.split(".")):
            if mine != theirs:
                break
            count += 1
        return count

    def rank(name):
        return (-shared(name), leaf(name) not in assigned, -name.count("."), -name.count("["), len(name), name)
    return min(names, key=rank) if names else None


ASSIGNED = {}


def assigned_names(cell):
    names = set()
    for source in cell.get("attributes", {}).get("src", "").split("|"):
        path = source.rsplit(":", 1)[0]
        if path and path not in ASSIGNED:
            try:
                text = pathlib.Path(path).read_text(errors="replace")
            except OSError:
                text = ""
            found = set(re.findall(r"\b([A-Za-z_][A-Za-z0-9_]*)\s*(?:\[[^\]]*\]\s*)*<=", text))
            # Rows written together as one concatenation
            for targets in re.findall(r"\{([^{}]*)\}\s*<=", text):
                found |= set(re.findall(r"(?:^|,)\s*([A-Za-z_][A-Za-z0-9_]*)", targets))
            ASSIGNED[path] = found
        names |= ASSIGNED.get(path, set())
    return names


# ----------------------------------------------------------------------------
#  Load conditions
# ----------------------------------------------------------------------------
def own_terms(cell):
    terms = []
    parameters = cell.get("parameters", {})
    for pin in FLOP_TERMS.get(cell["type"], ()):
        bit = cell["connections"][pin][0]
        polarity = int(parameters.get(f"{pin}_POLARITY", "1"), 2)
        terms.append((pin, bit, polarity))
    return terms


def load_expression(netlist, cell, clock_gates, own=True):
    """A load condition as a tuple tree over netlist bits, or None for every edge."""
    factors = [("bit", netlist.gates[gate]["connections"]["GATE"][0], 1) for gate in clock_gates]
    terms = own_terms(cell) if own else []
    if cell["type"] == "$sdffe" and terms:
        factors.append(("or",) + tuple(("bit", bit, polarity) for _, bit, polarity in terms))
    else:
        factors += [("bit", bit, polarity) for _, bit, polarity in terms]
    if not factors:
        return None
    return factors[0] if len(factors) == 1 else ("and",) + tuple(factors)


def expression_bits(expression):
    if expression[0] == "bit":
        return [expression[1]]
    return [bit for part in expression[1:] for bit in expression_bits(part)]


def hidden_name(name):
    port = re.match(r"^\$memory\\(.+)\$wren\[(\d+)\]", name)
    if port:
        return f"write port {port.group(2)} of {port.group(1)}"
    return "internal net"


def describe(netlist, expression):
    if expression[0] == "bit":
        bit, polarity = expression[1], expression[2]
        if isinstance(bit, str):
            text = f"1'b{bit}"
        else:
            names = [f"{wire}[{index}]" if width > 1 else wire for wire, index, width in netlist.aliases.get(bit, [])]
            text = preferred(names) or hidden_name(netlist.hidden.get(bit, ""))
        return text if polarity else f"!{text}"
    joiner = " & " if expression[0] == "and" else " | "
    return "(" + joiner.join(describe(netlist, part) for part in expression[1:]) + ")"


# ----------------------------------------------------------------------------
#  Enable cones cut at every flop, macro output and tile input
# ----------------------------------------------------------------------------
class Cone:
    def __init__(self, netlist, side, cut_names):
        self.netlist = netlist
        self.side = side
        self.cut_names = cut_names
        self.cells = {}
        self.cuts = {}
        used = [bit for cell in netlist.cells.values() for bits in cell["connections"].values() for bit in bits]
        used += [bit for port in netlist.ports.values() for bit in port["bits"]]
        self.next_bit = max([bit for bit in used if isinstance(bit, int)] + [1])
        self.support = {}
        self.outputs = {}
        self.free = 0

    def fresh(self):
        self.next_bit += 1
        return self.next_bit

    def cut_key(self, bit):
        netlist = self.netlist
        if bit in netlist.inputs:
            name, index = netlist.inputs[bit]
            return f"input {name}[{index}]"
        source = netlist.driver.get(bit)
        if source is None:
            self.free += 1
            return f"undriven {self.side} {bit}"
        cell_name, pin, index = source
        cell = netlist.cells[cell_name]
        if cell["type"] in STATE_CELLS:
            return self.cut_names[(cell_name, index)]
        if not cell["type"].startswith("$"):
            return f"output {cell_name}.{pin}[{index}]"
        return None

    def add(self, bits):
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            key = self.cut_key(bit)
            if key is not None:
                self.cuts[bit] = key
                continue
            cell_name = self.netlist.driver[bit][0]
            if cell_name in self.cells:
                continue
            cell = self.netlist.cells[cell_name]
            if cell["type"].startswith("$mem"):
                raise Unable(f"{self.side}: register array {cell_name} is still a memory")
            self.cells[cell_name] = cell
            directions = cell["port_directions"]
            for pin, pin_bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    stack += [b for b in pin_bits if isinstance(b, int)]

    def output(self, name, expression):
        self.add(expression_bits(expression))
        self.support[name] = self.reach(expression_bits(expression))
        self.outputs[name] = self.build(expression)

    def reach(self, bits):
        found = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.cuts:
                found.add(self.cuts[bit])
                continue
            cell = self.netlist.cells[self.netlist.driver[bit][0]]
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    stack += [b for b in pin_bits if isinstance(b, int)]
        return found

    def build(self, expression):
        if expression[0] == "bit":
            bit, polarity = expression[1], expression[2]
            result = self.fresh()
            self.cells[f"$enable${result}"] = one_bit_cell("$pos" if polarity else "$not", [bit], result)
            return result
        parts = [self.build(part) for part in expression[1:]]
        result = parts[0]
        for part in parts[1:]:
            combined = self.fresh()
            self.cells[f"$enable${combined}"] = one_bit_cell("$and" if expression[0] == "and" else "$or",
                                                              [result, part], combined)
            result = combined
        return result

    def module(self, port_names, all_keys):
        ports = {}
        cells = {}
        replace = {}
        for bit, key in self.cuts.items():
            replace[bit] = bit
            ports[port_names[key]] = {"direction": "input", "bits": [bit]}
        for key in all_keys:
            if port_names[key] not in ports:
                ports[port_names[key]] = {"direction": "input", "bits": [self.fresh()]}
        for name, bit in self.outputs.items():
            ports[name] = {"direction": "output", "bits": [bit]}

        # Constant x bits become free inputs, so that an undefined value never
        # proves two enables equal.
        for name, cell in self.cells.items():
            connections = {}
            for pin, bits in cell["connections"].items():
                new_bits = []
                for bit in bits:
                    if bit in ("x", "z"):
                        bit = self.fresh()
                        self.free += 1
                        ports[f"x_{self.side}_{bit}"] = {"direction": "input", "bits": [bit]}
                    new_bits.append(bit)
                connections[pin] = new_bits
            cells[name] = dict(cell, connections=connections)
        return {"ports": ports, "cells": cells, "netnames": {}}


def one_bit_cell(kind, inputs, output):
    parameters = {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"}
    connections = {"A": [inputs[0]], "Y": [output]}
    directions = {"A": "input", "Y": "output"}
    if len(inputs) == 2:
        parameters.update({"B_SIGNED": "0", "B_WIDTH": "1"})
        connections["B"] = [inputs[1]]
        directions["B"] = "input"
    return {"type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}


# ----------------------------------------------------------------------------
#  Report helpers
# ----------------------------------------------------------------------------
def ranges(indices):
    indices = sorted(set(indices), reverse=True)
    spans = []
    start = end = indices[0]
    for index in indices[1:]:
        if index == end - 1:
            end = index
            continue
        spans.append((start, end))
        start = end = index
    spans.append((start, end))
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# ----------------------------------------------------------------------------
#  Check
# ----------------------------------------------------------------------------
def check(args):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    repository = pathlib.Path(args.repository)

    for liberty in args.liberty:
        if not pathlib.Path(liberty).is_file():
            raise Unable(f"no liberty file {liberty}")

    # Both releases through the same reading
    old_sources = release_sources(args.release, work / "release", repository)

    # Functional changes made after release 1.2 go into its copy, so that
    # a load condition that they change on purpose is proved as it stands now
    for patch in args.release_patch:
        try:
            with open(patch, "rb") as handle:
                result = subprocess.run(["patch", "-s", "-p1", "--fuzz=0", "-d", str(work / "release")],
                                        stdin=handle, capture_output=True)
        except OSError as error:
            raise Unable(f"release patch {patch}: {error}")
        if result.returncode != 0:
            raise Unable(f"release patch {patch} does not apply: {result.stdout.decode(errors='replace').strip()}")
    new_sources = kit_sources(pathlib.Path(args.rtl))
    jobs = []
    for side, sources, implicit in (("rel12", old_sources, True), ("rel13", new_sources, False)):
        script = work / f"read_{side}.ys"
        script.write_text(read_script(sources, args.liberty, args.threads, work / f"{side}.json",
                                      work / f"{side}_check.rpt", work / f"{side}_memories.txt", implicit))
        jobs.append((side, script))
    processes = []
    for side, script in jobs:
        command = ["yosys", "-q", "-l", str(work / f"read_{side}.log"), "-s", str(script)]
        try:
            processes.append((side, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)))
        except FileNotFoundError:
            raise Unable("yosys is not on the PATH")
    for side, process in processes:
        try:
            output, _ = process.communicate(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Unable(f"yosys read of {side} ran past {args.timeout} s")
        if process.returncode != 0:
            raise Unable(f"yosys read of {side} ended with status {process.returncode}: "
                         + last_error(work / f"read_{side}.log", output))
        log_problems(work / f"read_{side}.log")
    old = Netlist(work / "rel12.json", "rel12")
    new = Netlist(work / "rel13.json", "rel13")
    for netlist in (old, new):
        if netlist.memories:
            raise Unable(f"{netlist.label}: register arrays left as memories: {', '.join(netlist.memories)}")

    # Register arrays as Yosys maps them in release 1.2, name -> rows, width
    arrays = {}
    memories_path = work / "rel12_memories.txt"
    if not memories_path.is_file():
        raise Unable(f"no memory list {memories_path}")
    for line in memories_path.read_text().split("\n"):
        if not line.strip():
            continue
        if not line.startswith(f"{TOP}/"):
            raise Unable(f"unparsed line in {memories_path}: {line}")
        arrays[line[len(TOP) + 1:].strip()] = (0, 0)
    for name, (width, _) in old.wires.items():
        row = re.match(r"^(.+)\[(\d+)\]$", name)
        if row and row.group(1) in arrays:
            rows, row_width = arrays[row.group(1)]
            if row_width not in (0, width):
                raise Unable(f"rows of {row.group(1)} differ in width")
            arrays[row.group(1)] = (max(rows, int(row.group(2)) + 1), width)
    for name, (rows, width) in arrays.items():
        if not rows:
            raise Unable(f"register array {name} has no mapped rows in release 1.2")

    # Flop bits of both releases matched by name
    shape_problems = set()

    def shapes_of(cell):
        shapes = flop_shapes(cell, arrays, args.threads)
        shape_problems.update(shape for shape in shapes.values() if isinstance(shape, str))
        return shapes

    old_by_name = collections.defaultdict(set)
    old_names = {}
    for cell_name, index, bit in old.flop_bits():
        old_names[(cell_name, index)] = display_names(old, bit, arrays, shapes_of(old.cells[cell_name]))
        for name in old_names[(cell_name, index)]:
            old_by_name[name].add((cell_name, index))
    new_match = {}
    new_display = {}
    new_names = {}
    for cell_name, index, bit in new.flop_bits():
        names = display_names(new, bit, arrays, shapes_of(new.cells[cell_name]))
        new_names[(cell_name, index)] = names
        new_display[(cell_name, index)] = preferred(names, assigned_names(new.cells[cell_name]))
        found = set()
        for name in names:
            found |= old_by_name.get(name, set())
        if len(found) == 1:
            new_match[(cell_name, index)] = found.pop()
    claimed = collections.Counter(new_match.values())
    for key, target in list(new_match.items()):
        if claimed[target] > 1:
            del new_match[key]

    cut_names_old = {}
    taken = set()
    for cell_name, index, bit in old.flop_bits():
        name = preferred(old_names[(cell_name, index)], assigned_names(old.cells[cell_name])) or f"{cell_name}[{index}]"
        if name in taken:
            name = f"{name} ({cell_name}[{index}])"
        taken.add(name)
        cut_names_old[(cell_name, index)] = f"flop {name}"
    cut_names_new = {}
    for cell_name, index, bit in new.flop_bits():
        target = new_match.get((cell_name, index))
        own = new_display[(cell_name, index)] or f"{cell_name}[{index}]"
        cut_names_new[(cell_name, index)] = cut_names_old[target] if target else f"flop {own} (release 1.3 only)"

    # Gated registers of release 1.3 and their release 1.2 load conditions
    failures = []
    rows = []
    obligations = {}
    hold_pairs = set()
    new_gate_scan = {}
    test_mode = {bit for bit, (name, _) in new.inputs.items() if name == "test_mode"}
    for cell_name, cell in sorted(new.flops.items()):
        clock_bit = cell["connections"].get("CLK", [None])[0]
        gates, root = new.clock_path(clock_bit) if clock_bit is not None else ([], "?none")
        if not gates:
            continue
        for gate in gates:
            gate_cell = new.gates[gate]
            scan = gate_cell["connections"].get("SCE", [None])[0]
            new_gate_scan[gate] = scan in test_mode
        for index, bit in enumerate(cell["connections"]["Q"]):
            key = (cell_name, index)
            name = preferred(new_names[key], assigned_names(cell), gates[0]) or f"{cell_name}[{index}]"
            row = {"name": name, "cell": cell_name, "gate": gates[0], "root": root, "status": None,
                   "old": None, "obligation": None}
            rows.append(row)
            if cell["type"] not in FLOP_TERMS:
                row["status"] = f"unsupported flop kind {cell['type']}"
                continue
            if root.startswith("?"):
                row["status"] = f"gate clock from {root[1:]}"
                continue
            target = new_match.get(key)
            if target is None:
                row["status"] = "no release 1.2 register of this name"
                continue
            old_cell = old.cells[target[0]]
            row["old"] = target
            old_clock = old_cell["connections"].get("CLK", [None])[0]
            old_gates, old_root = old.clock_path(old_clock) if old_clock is not None else ([], "?none")
            if old_cell["type"] not in FLOP_TERMS:
                row["status"] = f"release 1.2 flop kind {old_cell['type']} unsupported"
                continue
            if old_root != root:
                row["status"] = f"clock {root}, release 1.2 clock {old_root}"
                continue
            if cell["parameters"].get("CLK_POLARITY") != old_cell["parameters"].get("CLK_POLARITY"):
                row["status"] = "clock edge differs from release 1.2"
                continue
            old_load = load_expression(old, old_cell, old_gates)
            if old_load is None:
                reason = every_edge_reason(args.every_edge, row["name"])
                if reason is None:
                    row["status"] = f"loads on every edge in release 1.2 ({old_cell['type']})"
                else:
                    row["every_edge"] = reason
                continue
            row["old_text"] = f"{old_cell['type']} {describe(old, old_load)}"
            pairs = [(old_load, load_expression(new, cell, gates, own=False))]

            # A hold multiplexer kept behind the gate must load on the same
            # condition, since in test mode the gate stays open.
            hold = load_expression(new, cell, [])
            if hold is not None:
                pairs.append((old_load, hold))
                hold_pairs.add((old_load, hold))
                row["hold"] = f"hold kept ({cell['type']} behind the gate)"
            row["obligations"] = []
            for pair in pairs:
                if pair not in obligations:
                    obligations[pair] = len(obligations)
                row["obligations"].append(obligations[pair])
            row["obligation"] = row["obligations"][0]

    for gate, scan in sorted(new_gate_scan.items()):
        if not scan:
            failures.append(f"{gate}: test enable is not the test_mode port")

    if not rows:
        raise Unable("no flop of the release 1.3 RTL is clocked by a clock gate")

    # Proof of every distinct pair of enables
    verdicts = {}
    counterexample = {}
    if obligations:
        old_cone = Cone(old, "rel12", cut_names_old)
        new_cone = Cone(new, "rel13", cut_names_new)
        for (old_load, new_load), number in obligations.items():
            old_cone.output(f"e{number}", old_load)
            new_cone.output(f"e{number}", new_load)
        keys = sorted(set(old_cone.cuts.values()) | set(new_cone.cuts.values()))
        port_names = {key: f"c{number}" for number, key in enumerate(keys)}
        design = {"creator": "scripts/check_enables.py", "modules": {
            "enables_rel12": old_cone.module(port_names, keys),
            "enables_rel13": new_cone.module(port_names, keys)}}
        (work / "cones.json").write_text(json.dumps(design))
        (work / "cut_points.txt").write_text("".join(f"{port_names[key]:8} {key}\n" for key in keys))

        status_path = work / "equiv_status.txt"
        sat_path = work / "sat.txt"
        script = work / "prove.ys"
        script.write_text("\n".join([
            f"read_json {work / 'cones.json'}",
            "miter -equiv -flatten -make_outputs enables_rel12 enables_rel13 enables_miter",
            "equiv_make enables_rel12 enables_rel13 enables_equiv",
            "equiv_simple enables_equiv",
            f"tee -q -o {status_path} equiv_status enables_equiv",
            f"tee -q -o {sat_path} sat -prove trigger 0 -show-ports enables_miter",
        ]) + "\n")
        for path in (status_path, sat_path):
            if path.exists():
                path.unlink()
        run_yosys(script, work / "prove.log", args.timeout)
        log_problems(work / "prove.log")

        verdicts = parse_equiv(status_path.read_text(), len(obligations))
        proved_all, model = parse_sat(sat_path.read_text())
        if proved_all != all(verdicts.values()):
            raise Unable("equiv_simple and sat disagree on the enables (see " + str(work) + ")")
        reverse = {name: key for key, name in port_names.items()}
        for number in range(len(obligations)):
            if not verdicts[number] and model:
                old_value = model.get(f"gold_e{number}")
                new_value = model.get(f"gate_e{number}")
                if old_value is not None and old_value != new_value:
                    support = old_cone.support[f"e{number}"] | new_cone.support[f"e{number}"]
                    values = [f"{reverse[name]} = {model['in_' + name]}" for name in port_names.values()
                              if reverse[name] in support and "in_" + name in model]
                    values.sort(key=natural)
                    counterexample[number] = (old_value, new_value, values)

    hold_numbers = {number for pair, number in obligations.items() if pair in hold_pairs}

    # Registers grouped by name, gate and verdict
    groups = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: natural(row["name"])):
        if row["obligation"] is not None:
            verdict = "equal" if all(verdicts[number] for number in row["obligations"]) else "DIFFERS"
            if len(row["obligations"]) > 1 and verdicts[row["obligations"][0]] and verdict != "equal":
                row["hold"] = f"hold kept ({new.cells[row['cell']]['type']}), its enable differs"
        elif row.get("every_edge"):
            verdict = "listed"
            row["hold"] = f"loaded on every edge in release 1.2, listed: {row['every_edge']}"
        else:
            verdict = "FAIL"
        base, index = split_name(row["name"])
        key = (base, row["gate"], row["root"], verdict, row["status"], row.get("hold"))
        group = groups.setdefault(key, {"indices": [], "loads": [], "obligations": []})
        group["indices"].append(index)
        if row.get("old_text") and row["old_text"] not in group["loads"]:
            group["loads"].append(row["old_text"])
        if row["obligation"] is not None:
            group["obligations"] += row["obligations"]

    report = []
    report.append("# Generated by scripts/check_enables.py, do not edit")
    report.append(f"# Release 1.3 RTL {args.rtl}, release 1.2 RTL from {args.release}"
                  + "".join(f" with {patch}" for patch in args.release_patch))
    report.append("")
    header = f"{'register':58} {'bits':>5}  {'clock':8} {'gate':56} verdict"
    report.append(header)
    report.append("-" * len(header))
    failed_registers = []
    indent = " " * 66
    for (base, gate, root, verdict, status, hold), group in groups.items():
        indices = group["indices"]
        name = f"{base}[{ranges(indices)}]"
        report.append(f"{name:58} {len(indices):5}  {root:8} {gate:56} {verdict}")
        if group["loads"]:
            more = f" and {len(group['loads']) - 1} nets alike" if len(group["loads"]) > 1 else ""
            report.append(f"{indent}release 1.2 load  {group['loads'][0]}{more}")
        if hold:
            report.append(f"{indent}{hold}")
        if status:
            report.append(f"{indent}{status}")
            failed_registers.append(f"{name}: {status}")
        elif verdict not in ("equal", "listed"):
            what = "hold enable" if hold and "differs" in hold else "gate enable"
            failed_registers.append(f"{name}: {what} differs from the release 1.2 load condition")
            shown = [number for number in group["obligations"] if number in counterexample][:1]
            for number in shown:
                old_value, new_value, values = counterexample[number]
                what = "hold enable" if number in hold_numbers else "gate enable"
                report.append(f"{indent}counterexample: release 1.2 load {old_value}, {what} {new_value}")
                listing = work / f"counterexample_e{number}.txt"
                listing.write_text("".join(f"{value}\n" for value in values))
                for value in values[:12]:
                    report.append(f"{indent}    {value}")
                if len(values) > 12:
                    report.append(f"{indent}    {len(values) - 12} more in {listing}")

    gated_bits = len(rows)
    report.append("")
    report.append(f"gated register bits   {gated_bits}")
    report.append(f"clock gates           {len(new_gate_scan)}")
    report.append(f"hold kept, bits       {sum(1 for row in rows if row.get('hold') and not row.get('every_edge'))}")
    report.append(f"listed, bits          {sum(1 for row in rows if row.get('every_edge'))} (no release 1.2 enable)")
    report.append(f"distinct enable pairs {len(obligations)}")
    report.append(f"proved equal          {sum(verdicts.values())}")
    report.append(f"free inputs           {old_cone.free + new_cone.free if obligations else 0} (undriven or x bits)")
    report.append("")
    report.append("Register arrays of release 1.2, rows by width")
    for name, (count, width) in sorted(arrays.items()):
        report.append(f"    {name:52} {count:4} x {width}")
    for line in failures:
        failed_registers.append(line)
    for problem in sorted(shape_problems):
        failed_registers.append(f"row order unknown: {problem}")
    report.append("")
    for line in failed_registers:
        report.append(f"ENABLES FAIL {line}")
    if failed_registers:
        report.append(f"ENABLES FAIL {len(failed_registers)} problems")
    else:
        report.append(f"ENABLES PASS {gated_bits} gated register bits in {len(groups)} groups, every enable equal or listed")
    text = "\n".join(report) + "\n"
    pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.report).write_text(text)
    print(text, end="")
    return REFUSED if failed_registers else 0


# ----------------------------------------------------------------------------
#  Tool output
# ----------------------------------------------------------------------------
def parse_equiv(text, count):
    proven = None
    unproven = set()
    for line in text.splitlines():
        line = line.strip()
        if not line or re.match(r"^\d+\. Executing EQUIV_STATUS pass", line):
            continue
        match = re.match(r"^Found (\d+) \$equiv cells in enables_equiv:$", line)
        if match:
            if int(match.group(1)) != count:
                raise Unable(f"equiv_status found {match.group(1)} $equiv cells for {count} enable pairs")
            continue
        match = re.match(r"^Of those cells (\d+) are proven and (\d+) are unproven\.$", line)
        if match:
            proven = int(match.group(1))
            continue
        match = re.match(r"^Unproven \$equiv \S+: \\e(\d+)_gold \\e(\d+)_gate$", line)
        if match and match.group(1) == match.group(2):
            unproven.add(int(match.group(1)))
            continue
        if re.match(r"^Found a total of \d+ unproven \$equiv cells\.$", line):
            continue
        if re.match(r"^Equivalence successfully proven!$", line):
            continue
        raise Unable(f"unparsed line in equiv_status: {line}")
    if proven is None:
        if count and not re.search(r"Equivalence successfully proven", text):
            raise Unable("equiv_status gave no count")
        proven = count - len(unproven)
    if proven + len(unproven) != count:
        raise Unable(f"equiv_status counts {proven} proven and {len(unproven)} unproven of {count}")
    return {number: number not in unproven for number in range(count)}


def parse_sat(text):
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return True, {}
    if "SAT proof finished - model found: FAIL!" not in text:
        raise Unable("sat gave neither a proof nor a model (time-out or crash)")
    model = {}
    for line in text.splitlines():
        match = re.match(r"^\s+\\(\S+)\s+(-?\d+)\s+\S+\s+([01x]+)$", line)
        if match:
            model[match.group(1)] = match.group(3)
    return False, model


def every_edge_reason(listed, name):
    """The reason given for a register that had no enable in release 1.2."""
    base = split_name(name)[0]
    for item in listed:
        pattern, _, reason = item.partition("=")
        if fnmatch.fnmatchcase(base, pattern):
            return reason
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="release 1.3 RTL folder")
    parser.add_argument("--release", default="f214224", help="git commit of the release 1.2 RTL")
    parser.add_argument("--repository", default=".")
    parser.add_argument("--liberty", action="append", default=[], help="cell and macro liberty, read as blackboxes")
    parser.add_argument("--threads", type=int, default=3, help="THREADS parameter of the tile")
    parser.add_argument("--work", default="build/checks/enables")
    parser.add_argument("--report", default="build/checks/enables.rpt")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--every-edge", action="append", default=[], metavar="PATTERN=REASON",
                        help="gated register that loaded on every edge in release 1.2, with the reason")
    parser.add_argument("--release-patch", action="append", default=[], metavar="FILE",
                        help="functional change since release 1.2, applied to its copy")
    args = parser.parse_args()
    if not args.liberty:
        print("check_enables: cannot run: no --liberty given", file=sys.stderr)
        return UNABLE
    try:
        return check(args)
    except Unable as error:
        print(f"ENABLES FAIL cannot run: {error}")
        return UNABLE


if __name__ == "__main__":
    sys.exit(main())
