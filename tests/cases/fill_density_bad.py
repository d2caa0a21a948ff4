# ============================================================================
#  fill_density_bad.py Metal2 windows under the minimum, one without reason
# ============================================================================
import pathlib
import sys

import klayout.db as db

out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
units = 1000
layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def um(value):
    return int(round(value * units))


# Vertical stripes at a share of a 10 um pitch over x0 to x1, full height
def stripes(x0, x1, share, y0=0.0, y1=800.0):
    boxes = []
    x = x0
    while x + 10.0 <= x1 + 1e-9:
        boxes.append((x, y0, x + 10.0 * share, y1))
        x += 10.0
    return boxes


# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------
# A die of 2400 x 800 um, five windows along x. Metal2 is drawn at 10% over
# the west third, where a memory covers most of the area and nothing guards
# it, at 30% over the middle, and at 10% over the east third, which the
# guard covers. Every other layer is at 40%.
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("fill_density_bad")
drawn = {name: [] for name in layers}
for name in layers:
    if name != "Metal2":
        drawn[name] = stripes(0.0, 2400.0, 0.4)
drawn["Metal2"] = stripes(0.0, 800.0, 0.1) + stripes(800.0, 1600.0, 0.3) + stripes(1600.0, 2400.0, 0.1)
for name, boxes in drawn.items():
    index = layout.layer(layers[name], 0)
    for x0, y0, x1, y1 in boxes:
        top.shapes(index).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
layout.write(str(out / "layout.gds"))

# ----------------------------------------------------------------------------
#  Fill and guard
# ----------------------------------------------------------------------------
# Metal2 fill in the middle third's gaps and in the east third's strip
# beside the guard, none in the west third
lines = ["# layer x0 y0 x1 y1, database units", f"units {units}",
         f"die 0 0 {um(2400)} {um(800)}", f"keepout {um(2200)} {um(600)} {um(2400)} {um(800)}",
         f"macro {um(20)} {um(20)} {um(700)} {um(780)} u_prog0.u_macro"]
for x0, y0, x1, y1 in stripes(803.0, 1603.0, 0.3):
    lines.append(f"Metal2 {um(x0)} {um(y0)} {um(x1)} {um(y1)}")
for x0, y0, x1, y1 in stripes(2203.0, 2403.0, 0.5, 0.0, 600.0):
    lines.append(f"Metal2 {um(x0)} {um(y0)} {um(x1)} {um(y1)}")
for x0, y0, x1, y1 in stripes(5.0, 2395.0, 0.2, 0.0, 100.0):
    lines.append(f"Metal5 {um(x0)} {um(y0)} {um(x1)} {um(y1)}")
(out / "fill_shapes.txt").write_text("\n".join(lines) + "\n")
(out / "guard.txt").write_text("\n".join([
    "# fill guard of fill_density_bad.py", f"units {units}", f"die 0 0 {um(2400)} {um(800)}", "nets 1",
    f"Metal2 {um(1600)} 0 {um(2200)} {um(800)}", "end"]) + "\n")
