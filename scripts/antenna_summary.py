# ============================================================================
#  antenna_summary.py  Antenna deck results by rule, gate and net
# ============================================================================
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("lyrdb")
parser.add_argument("--allowed", type=float, default=220.0)
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cell-gds", action="append", default=[])
parser.add_argument("--list", type=int, default=60)
parser.add_argument("--layout", default="none given")
parser.add_argument("--gds", help="layout that the deck read, held to the DEF's die")
parser.add_argument("--top", help="top cell that the deck read")
parser.add_argument("--map", help="the platform's layer map, which names the die's layer")
args = parser.parse_args()

print(f"layout {args.layout}, report {args.lyrdb}, GDS {args.gds or 'not given'} top cell {args.top or 'not given'}, "
      f"DEF {args.def_file or 'not given'}", flush=True)
failures = []

# ----------------------------------------------------------------------------
#  Rules of the deck
# ----------------------------------------------------------------------------
# Every rule must appear in the report, which only a finished run writes.
# The cumulative rules carry their ratio in the named property.
metals = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
          ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
          ("TopMetal2", "sum_m1_tm2")]
vias = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"),
        ("Via4", "sum_v1_v4"), ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]

ratio_tag = {}
for layer, tag in metals:
    ratio_tag[f"Ant.b_{layer}"] = tag
    ratio_tag[f"Ant.e_{layer}"] = tag
for layer, tag in vias:
    ratio_tag[f"Ant.d_{layer}"] = tag
    ratio_tag[f"Ant.f_{layer}"] = tag
rules = ["Ant.a", "Ant.c"] + list(ratio_tag) + ["Ant.g", "Ant.h", "Ant.i"]

# Only the cumulative metal ratio without a diode may pass its limit
margin_rules = {f"Ant.b_{layer}" for layer, tag in metals}

database = rdb.ReportDatabase("antenna")
try:
    database.load(args.lyrdb)
except RuntimeError as error:
    print(f"FAIL antenna_strict: cannot read {args.lyrdb}: {error}")
    sys.exit(1)

limits = {}
for category in database.each_category():
    match = re.search(r"[=:]\s*([0-9.]+?)\.?$", category.description)
    limits[category.name()] = float(match.group(1)) if match else None
missing = [rule for rule in rules if rule not in limits]
if missing:
    failures.append(f"rules missing from the report: {' '.join(missing)}")
unknown = [name for name in limits if name not in rules]
if unknown:
    failures.append(f"rules unknown to this summary: {' '.join(unknown)}")

# ----------------------------------------------------------------------------
#  Item places in the top cell
# ----------------------------------------------------------------------------
def paths_to_top(cell_id, seen=()):
    cell = database.cell_by_id(cell_id)
    if cell.name() == database.top_cell_name:
        return [db.DCplxTrans()]
    if cell_id in seen:
        return []
    found = []
    for reference in cell.each_reference():
        for above in paths_to_top(reference.parent_cell_id, seen + (cell_id,)):
            found.append(above * reference.trans)
    return found


# ----------------------------------------------------------------------------
#  Items
# ----------------------------------------------------------------------------
Gate = collections.namedtuple("Gate", "box rules")
gates = {}
item_count = collections.Counter()
rule_worst = {}
unparsed = 0

for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    shapes = []
    values = {}
    other = 0
    for value in item.each_value():
        if value.is_polygon():
            shapes.append(value.polygon())
        elif value.is_box():
            shapes.append(db.DPolygon(value.box()))
        elif value.is_float() and value.tag_id:
            values[database.tag_name(value.tag_id)] = value.float()
        else:
            other += 1
    ratio = values.get(ratio_tag[rule]) if rule in ratio_tag else None
    places = paths_to_top(item.cell_id())
    if len(shapes) != 1 or other or not places or (rule in ratio_tag and ratio is None):
        unparsed += 1
        if unparsed <= 5:
            failures.append(f"unparsed item in {rule}: {' | '.join(v.to_s() for v in item.each_value())}")
        continue

    for place in places:
        box = (place * shapes[0]).bbox()
        key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        gate = gates.setdefault(key, Gate(box, {}))
        gate.rules[rule] = ratio
        item_count[rule] += 1
        if ratio is not None:
            rule_worst[rule] = max(ratio, rule_worst.get(rule, 0.0))

if unparsed:
    failures.append(f"{unparsed} items unparsed in all")


# The deck reports violations only, so a gate stands only where every one of
# them is a cumulative metal ratio within the allowed ratio
def gate_status(gate):
    for rule, ratio in gate.rules.items():
        if rule not in margin_rules or ratio > args.allowed:
            return "FAIL"
    return "STANDS"


def worst_ratio(gate):
    return max([ratio for rule, ratio in gate.rules.items() if rule in margin_rules] or [0.0])


def first_rule(gate):
    return next(rule for rule in rules if rule in gate.rules)


# ----------------------------------------------------------------------------
#  Instances, pins and nets from the DEF
# ----------------------------------------------------------------------------
# A gate is traced in the kit's layout of its cell, from its poly up to
# the pin that it reaches: in a standard cell to the labelled Metal1 pin,
# in a memory through Metal4 to a pin of the abstract.
masters = {}
components = {}
pin_nets = {}
net_pins = collections.defaultdict(list)
def_units = 1000
bins = collections.defaultdict(list)
bin_size = 20.0

stack = [("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10),
         ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50)]


def read_lef(path):
    macro = pin = None
    layer = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "block": False, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, db.DBox(*[float(word) for word in words[1:5]])))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None


def_die = None


def read_def(path):
    global def_units, def_die
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                def_units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [int(word) / def_units for word in re.findall(r"-?\d+", line)]
                def_die = db.DBox(min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)) / def_units,
                                            int(match.group(2)) / def_units, match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    collecting = True
                if collecting:
                    text = line.split("+", 1)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        pin_nets[(instance, pin)] = net
                        net_pins[net].append((instance, pin))
                    if "+" in line or ";" in line:
                        collecting = False


def placed_box(name):
    master, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def to_local(name, point):
    master, x, y, orient = components[name]
    width, height = masters[master]["size"]
    u, v = point.x - x, point.y - y
    if orient == "N":
        return db.DPoint(u, v)
    if orient == "FS":
        return db.DPoint(u, height - v)
    if orient == "FN":
        return db.DPoint(width - u, v)
    if orient == "S":
        return db.DPoint(width - u, height - v)
    return None


cell_layouts = {}
cell_pins = {}


def kit_cell(master):
    for layout in cell_layouts.values():
        if layout.has_cell(master):
            return layout, layout.cell(master)
    return None, None


# Poly strips of a standard cell and the Metal1 labels that they reach
def standard_cell_pins(master):
    if master in cell_pins:
        return cell_pins[master]
    layout, cell = kit_cell(master)
    found = []

    def region(number, datatype):
        return db.Region(cell.begin_shapes_rec(layout.layer(number, datatype))).merged()

    poly = region(5, 0)
    contacts = region(6, 0)
    metal1 = region(8, 0)
    labels = db.Texts(cell.begin_shapes_rec(layout.layer(8, 25)))
    for strip in poly.each():
        strip_region = db.Region(strip)
        landing = metal1.interacting(contacts.interacting(strip_region))
        names = {text.string for text in labels.each() if landing.interacting(db.Texts(text)).count()}
        if names:
            found.append((strip_region, sorted(names)))
    cell_pins[master] = found
    return found


# Net of a gate inside a memory, extracted flat in a window that reaches
# the input pins within 150 um of it
def block_pins(master, local):
    layout, cell = kit_cell(master)
    window = db.DBox(local, local).enlarged(1.0, 1.0)
    for pin in masters[master]["pins"].values():
        for layer, rect in pin["rects"]:
            if pin["direction"] == "INPUT" and rect.center().distance(local) < 150.0:
                window += rect
    window = window.enlarged(20.0, 20.0)
    clipped = layout.cell(layout.clip(cell.cell_index(), window))
    clipped.flatten(True)
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, clipped, []))
    layers = [extractor.make_layer(layout.layer(number, 0), name) for name, number in stack]
    for lower, upper in zip(layers, layers[1:]):
        extractor.connect(lower)
        extractor.connect(lower, upper)
    extractor.connect(layers[-1])
    extractor.extract_netlist()
    net = extractor.probe_net(layers[0], local)
    names = []
    if net is not None:
        shapes = {name: extractor.shapes_of_net(net, layer, True)
                  for (name, number), layer in zip(stack, layers)}
        dbu = layout.dbu
        for pin_name, pin in masters[master]["pins"].items():
            for layer, rect in pin["rects"]:
                if pin["direction"] == "INPUT" and layer in shapes and \
                        shapes[layer].interacting(db.Region(rect.to_itype(dbu))).count():
                    names.append(pin_name)
                    break
    layout.prune_cell(clipped.cell_index(), -1)
    return sorted(names)


def locate(gate):
    centre = gate.box.center()
    key = (int(centre.x // bin_size), int(centre.y // bin_size))
    for name in bins.get(key, []):
        if not placed_box(name).contains(centre):
            continue
        master = components[name][0]
        local = to_local(name, centre)
        layout, cell = kit_cell(master)
        if local is None or cell is None:
            return name, master, []
        if masters[master]["block"]:
            return name, master, block_pins(master, local)
        probe = db.Region(db.DBox(local, local).enlarged(0.001, 0.001).to_itype(layout.dbu))
        for strip, names in standard_cell_pins(master):
            if strip.interacting(probe).count():
                inputs = [pin for pin in names if masters[master]["pins"].get(pin, {}).get("direction") == "INPUT"]
                return name, master, inputs or names
        return name, master, []
    return "?", "?", []


def net_kind(net):
    drivers = set()
    for instance, pin in net_pins.get(net, []):
        if instance == "PIN":
            drivers.add("port")
            continue
        master = masters.get(components.get(instance, ("",))[0])
        if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            drivers.add("memory output" if master["block"] else "cell output")
    return ", ".join(sorted(drivers)) or "?"


mapped = {}
if args.def_file:
    for path in args.lef:
        read_lef(path)
    read_def(args.def_file)
    for path in args.cell_gds:
        cell_layouts[path] = db.Layout()
        cell_layouts[path].read(path)
    for name, (master, x, y, orient) in components.items():
        if master not in masters:
            failures.append(f"component {name} of unknown master {master}")
            continue
        box = placed_box(name)
        for i in range(int(box.left // bin_size), int(box.right // bin_size) + 1):
            for j in range(int(box.bottom // bin_size), int(box.top // bin_size) + 1):
                bins[(i, j)].append(name)
    for key, gate in gates.items():
        instance, master, pins = locate(gate)
        nets = sorted({pin_nets.get((instance, pin), "?") for pin in pins}) or ["?"]
        mapped[key] = (instance, master, "/".join(pins) or "?", ",".join(nets))

# ----------------------------------------------------------------------------
#  Layout against the DEF
# ----------------------------------------------------------------------------
# The report's gates are named from the DEF, so the GDS must hold one top
# cell, the one that the deck read, with the DEF's die on the layer that the
# platform's map gives DIEAREA. Only that layer is read.
if args.top and database.top_cell_name != args.top:
    failures.append(f"the report is of cell {database.top_cell_name}, not {args.top}")
if args.gds:
    die_layer = None
    if args.map:
        with open(args.map) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 4 and words[0] == "DIEAREA":
                    die_layer = db.LayerInfo(int(words[2]), int(words[3]))
    options = db.LoadLayoutOptions()
    if die_layer is not None:
        options.layer_map = db.LayerMap()
        options.layer_map.map(die_layer, 0)
        options.create_other_layers = False
    stream = db.Layout()
    try:
        stream.read(args.gds, options)
    except RuntimeError as error:
        failures.append(f"cannot read {args.gds}: {error}")
    else:
        tops = sorted(cell.name for cell in stream.top_cells())
        if tops != [args.top or tops[0]]:
            failures.append(f"{args.gds} has top cells {' '.join(tops)}, {args.top} expected")
        elif args.def_file:
            if die_layer is None:
                failures.append(f"no DIEAREA layer in the map {args.map}")
            elif def_die is None:
                failures.append(f"no DIEAREA in {args.def_file}")
            else:
                extent = stream.cell(tops[0]).dbbox_per_layer(stream.find_layer(die_layer))
                corners = zip((extent.left, extent.bottom, extent.right, extent.top),
                              (def_die.left, def_die.bottom, def_die.right, def_die.top))
                if extent.empty() or any(abs(gds - drawn) > 0.001 for gds, drawn in corners):
                    failures.append(f"the die of {args.gds} is {extent.width():.2f} x {extent.height():.2f} um, "
                                    f"the die of {args.def_file} {def_die.width():.2f} x {def_die.height():.2f} um")
                else:
                    print(f"die of cell {tops[0]} {extent.width():.2f} x {extent.height():.2f} um, as in the DEF")

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
print(f"report             {args.lyrdb}")
print(f"allowed ratio      {args.allowed:g} on Ant.b, the limit on every other rule")
print()
print(f"{'rule':<18} {'limit':>8} {'items':>7} {'worst':>9}")
for rule in rules:
    if item_count[rule]:
        limit = limits.get(rule)
        worst = rule_worst.get(rule)
        print(f"{rule:<18} {limit if limit is not None else '-':>8} {item_count[rule]:>7} "
              f"{f'{worst:.1f}' if worst is not None else '-':>9}")
if not item_count:
    print("no items")
print()

status_count = collections.Counter(gate_status(gate) for gate in gates.values())
ordered = sorted(gates.items(), key=lambda entry: (gate_status(entry[1]) != "FAIL", -worst_ratio(entry[1])))
if gates:
    print(f"{'status':<7} {'ratio':>8} {'first rule':<15} {'x':>9} {'y':>9}  instance / pin / net")
for key, gate in ordered[:args.list]:
    centre = gate.box.center()
    line = f"{gate_status(gate):<7} {worst_ratio(gate):>8.1f} {first_rule(gate):<15} {centre.x:>9.2f} {centre.y:>9.2f}"
    if key in mapped:
        instance, master, pin, net = mapped[key]
        line += f"  {instance} ({master}) / {pin} / {net}"
    print(line)
if len(ordered) > args.list:
    print(f"... {len(ordered) - args.list} more gates")

# Nets with a failing gate, by the kind of their driver
if mapped:
    failing_nets = collections.defaultdict(list)
    for key, gate in gates.items():
        if gate_status(gate) == "FAIL":
            failing_nets[mapped[key][3]].append(key)
    kinds = collections.Counter()
    for net, keys in failing_nets.items():
        load_master = masters.get(mapped[keys[0]][1])
        load = "memory input" if load_master and load_master["block"] else "cell input"
        kinds[(load, net_kind(net))] += 1
    if kinds:
        print()
        print(f"{'failing nets':<14} {'load':<14} driver")
    for (load, driver), count in sorted(kinds.items()):
        print(f"{count:<14} {load:<14} {driver}")

print()
for failure in failures:
    print(f"FAIL antenna_strict: {failure}")
if status_count["FAIL"]:
    print(f"FAIL antenna_strict: {status_count['FAIL']} gates above the allowed ratio, "
          f"{status_count['STANDS']} within it")
elif not failures:
    print(f"PASS antenna_strict: {status_count['STANDS']} gates within the allowed ratio of {args.allowed:g}, none above")
sys.exit(1 if failures or status_count["FAIL"] else 0)
