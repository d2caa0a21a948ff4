# ============================================================================
#  stream.py           GDS of the routed tile with kit cells merged
# ============================================================================
import mmap
import os
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
guard_file = sys.argv[3] if len(sys.argv) > 3 else None
design = "wombat_ppe"

epoch = os.environ.get("SOURCE_DATE_EPOCH", "")
if not epoch.isdigit():
    print(f"FAIL SOURCE_DATE_EPOCH is '{epoch}', not a date in seconds")
    sys.exit(1)
moment = time.gmtime(int(epoch))

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
          "RM_IHPSG13_2P_512x32_c2_bm_bist"]
cell_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]

failures = []

# ----------------------------------------------------------------------------
#  DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The LEF files are named here, because the technology file would look for
# them beside the DEF and stream the tile without its signal vias.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefdef.lef_files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Via cells made from the LEF and DEF stay, every other cell is replaced
# by its layout from the kit.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Cells that are empty in the kit's own files (the SRAM bit-kit place
# holders) are no fault of the stream.
empty_in_kit = set()
for path in cell_gds:
    source = db.Layout()
    source.read(path)
    empty_in_kit |= {cell.name for cell in source.each_cell() if cell.is_empty()}
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# ----------------------------------------------------------------------------
#  Fill exclusion
# ----------------------------------------------------------------------------
# The chip's filler leaves out every MetalN.nofill and TopMetal1.nofill
# shape, so the guard around the critical wires is drawn on those layers,
# with the numbers of the kit's own layer table. TopMetal2 is the chip's.
guard_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
guard = {name: db.Region() for name in guard_layers}
guard_nets = None
if guard_file:
    kit_layers = {}
    table = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    for entry in ElementTree.parse(table).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source:
            kit_layers[name] = source.split("@")[0]

    units = None
    line = ""
    with open(guard_file) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in ("die", "net", "end"):
                continue
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
            elif words[0] == "nets" and len(words) == 2:
                guard_nets = int(words[1])
            elif words[0] in guard and len(words) == 5 and all(word.lstrip("-").isdigit() for word in words[1:]):
                guard[words[0]].insert(db.Box(*(int(word) for word in words[1:])))
            else:
                failures.append(f"{guard_file}:{number}: unknown line '{line.strip()}'")
    if units is None or guard_nets is None or not line.startswith("end"):
        failures.append(f"{guard_file} has no units or nets line, or no end")
    elif abs(units * layout.dbu - 1.0) > 1e-9:
        failures.append(f"{guard_file} in units of 1/{units} um against the layout's {layout.dbu} um")

    for name in guard_layers:
        marker = f"{name}.nofill"
        if marker not in kit_layers:
            failures.append(f"no {marker} in the kit's layer table")
            continue
        layer, datatype = (int(word) for word in kit_layers[marker].split("/"))
        guard[name].merge()
        final_top.shapes(final.layer(layer, datatype)).insert(guard[name])

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
for cell in final.each_cell():
    if cell.is_empty() and cell.name not in empty_in_kit:
        failures.append(f"cell {cell.name} is empty")
    if cell.name != design and cell.parent_cells() == 0:
        failures.append(f"cell {cell.name} is not placed in {design}")

placed = {final.cell(index).name for index in final_top.called_cells()}

# Top-level pins: one shape on a pin datatype and one label for each DEF pin
with open(def_file) as handle:
    text = handle.read()
def_pins = int(text.split("\nPINS ", 1)[1].split(";", 1)[0])

metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
vias = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}

pin_shapes = 0
labels = set()
for name, number in metals.items():
    index = final.find_layer(number, 2)
    if index is not None:
        pin_shapes += final_top.shapes(index).size()
    index = final.find_layer(number, 25)
    if index is not None:
        for shape in final_top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
if pin_shapes < def_pins:
    failures.append(f"{pin_shapes} pin shapes for {def_pins} DEF pins")
if len(labels) < def_pins:
    failures.append(f"{len(labels)} pin labels for {def_pins} DEF pins")

# Every via that the DEF places, in its routing and its supply straps, must
# come out as a via cell of the top. A via is the word that follows a point
# of a route. A LEF that the reader did not find drops its vias with a
# warning only.
route_words = {"(", ")", "NEW", ";", "+", "RECT", "VIRTUAL", "MASK", "DO"}
def_vias = 0
for name in ("NETS", "SPECIALNETS"):
    body = text.split(f"\n{name} ", 1)[1].split(f"\nEND {name}", 1)[0]
    previous = ""
    for word in body.split():
        if previous == ")" and word not in route_words and not word.startswith("+"):
            def_vias += 1
        previous = word

gds_vias = 0
via_instances = {}
for instance in final_top.each_inst():
    if instance.cell.name.startswith("VIA"):
        gds_vias += instance.size()
        via_instances[instance.cell_index] = via_instances.get(instance.cell_index, 0) + instance.size()
if gds_vias < def_vias:
    failures.append(f"{gds_vias} vias in the GDS for {def_vias} in the DEF")

via_counts = {}
for name, number in vias.items():
    index = final.find_layer(number, 0)
    count = 0
    if index is not None:
        count = final_top.shapes(index).size()
        for cell_index, instances in via_instances.items():
            count += instances * final.cell(cell_index).shapes(index).size()
    via_counts[name] = count
    if count == 0:
        failures.append(f"no {name} shapes in the routing")

# ----------------------------------------------------------------------------
#  Stream and date
# ----------------------------------------------------------------------------
# The writer can stamp only the time of the run, so the file is written
# with zero dates, and then BGNLIB and every BGNSTR take the commit date in
# UTC. Each record starts with its length and its type in two 16-bit words.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
final.write(gds_file, options)

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400
date = struct.pack(">6h", moment.tm_year, moment.tm_mon, moment.tm_mday,
                   moment.tm_hour, moment.tm_min, moment.tm_sec)
dated = {BGNLIB: 0, BGNSTR: 0}
ended = False
with open(gds_file, "r+b") as stream, mmap.mmap(stream.fileno(), 0) as data:
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2:
            break
        if kind in dated:
            if length != 4 + 2 * len(date):
                break
            data[offset + 4:offset + length] = date * 2
            dated[kind] += 1
        elif kind == ENDLIB:
            ended = True
            break
        offset += length
if not ended:
    failures.append(f"GDS record at byte {offset} not understood, dates not set")
if dated[BGNLIB] != 1 or dated[BGNSTR] != final.cells():
    failures.append(f"{dated[BGNLIB]} libraries and {dated[BGNSTR]} of {final.cells()} cells dated")

# ----------------------------------------------------------------------------
#  Record
# ----------------------------------------------------------------------------
print(f"{'date':<20} {time.strftime('%Y-%m-%d %H:%M:%S', moment)} UTC")
print(f"{'dated cells':<20} {dated[BGNSTR]}")
print(f"{'cells':<20} {len(placed)}")
print(f"{'DEF pins':<20} {def_pins}")
print(f"{'pin shapes':<20} {pin_shapes}")
print(f"{'pin labels':<20} {len(labels)}")
print(f"{'DEF vias':<20} {def_vias}")
print(f"{'GDS vias':<20} {gds_vias}")
for name, count in via_counts.items():
    print(f"{name + ' shapes':<20} {count}")
if guard_file:
    print(f"{'guarded nets':<20} {guard_nets}")
    for name in guard_layers:
        print(f"{name + '.nofill':<20} {guard[name].count()} polygons, {guard[name].area() * layout.dbu ** 2:.0f} um2")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
