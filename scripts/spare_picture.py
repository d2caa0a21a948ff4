# ============================================================================
#  spare_picture.py    Routed tile with its spare groups marked
# ============================================================================
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
          "RM_IHPSG13_2P_512x32_c2_bm_bist"]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefdef.lef_files += [os.path.join(sram, name + ".lef") for name in macros]
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# ----------------------------------------------------------------------------
#  Spare cells from the DEF's components
# ----------------------------------------------------------------------------
# Each spare cell is marked by a square of 24 um around its origin, so that
# a group shows as one spot at the picture's size.
placed = re.compile(r"^\s*-\s+(spare_\d+_\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
spares = []
with open(def_file) as handle:
    for line in handle:
        match = placed.match(line)
        if match:
            spares.append((int(match.group(3)), int(match.group(4))))
if not spares:
    print(f"FAIL spare_picture: no spare cell placed in {def_file}")
    sys.exit(1)

# ----------------------------------------------------------------------------
#  Drawing
# ----------------------------------------------------------------------------
kinds = [
    ("die",      0x808080, 1),
    ("cells",    0xa8c8e8, 0),
    ("memories", 0xd0a030, 0),
    ("spares",   0xe02020, 0),
]
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
layer = {name: picture.layer(index + 1, 0) for index, (name, color, hollow) in enumerate(kinds)}

cell.shapes(layer["die"]).insert(top.bbox_per_layer(source.layer(189, 4)))
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    kind = "memories" if instance.cell.name in macros else "cells"
    cell.shapes(layer[kind]).insert(instance.bbox())

half = int(12.0 / source.dbu)
for x, y in spares:
    cell.shapes(layer["spares"]).insert(db.Box(x - half, y - half, x + half, y + half))

view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (name, color, hollow) in enumerate(kinds):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"spare_picture: {len(spares)} spare cells marked in {png_file}")
