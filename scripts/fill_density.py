# ============================================================================
#  fill_density.py     Metal density of the tile with and without fill
# ============================================================================
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the tile's GDS, without fill")
parser.add_argument("--shapes", required=True, help="fill shapes written by fill_tile.tcl")
parser.add_argument("--source", required=True, help="run and database that the GDS comes from")
parser.add_argument("--guard", help="fill guard that the stream draws as nofill")
args = parser.parse_args()

# Drawn layer numbers, and the kit's density rules (global and per window)
layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
limits = {name: (0.35, 0.60, 0.25, 0.75) for name in layers}
limits["TopMetal1"] = (0.25, 0.70, None, None)
window = 800.0
step = 400.0

failures = []
lows = []
low_windows = 0

# ----------------------------------------------------------------------------
#  Fill shapes
# ----------------------------------------------------------------------------
fill = {name: db.Region() for name in layers}
macros = db.Region()
units = None
die = None
keepout = None
with open(args.shapes) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "units":
                units = float(words[1])
            elif words[0] in ("die", "keepout"):
                box = [int(word) for word in words[1:5]]
                if words[0] == "die":
                    die = box
                else:
                    keepout = box
            elif words[0] == "macro" and len(words) == 6:
                macros.insert(db.Box(*(int(word) for word in words[1:5])))
            elif words[0] in fill and len(words) == 5:
                x0, y0, x1, y1 = (int(word) for word in words[1:])
                fill[words[0]].insert(db.Box(x0, y0, x1, y1))
            else:
                failures.append(f"{args.shapes}:{number}: unknown line '{line.strip()}'")
        except ValueError:
            failures.append(f"{args.shapes}:{number}: unreadable line '{line.strip()}'")
guard = {name: db.Region() for name in layers}
if args.guard:
    ended = False
    with open(args.guard) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in ("units", "die", "nets", "net"):
                continue
            if words[0] == "end":
                ended = True
            elif words[0] in guard and len(words) == 5:
                guard[words[0]].insert(db.Box(*(int(word) for word in words[1:])))
            else:
                failures.append(f"{args.guard}:{number}: unknown line '{line.strip()}'")
    if not ended:
        failures.append(f"{args.guard} ends early")
    for region in guard.values():
        region.merge()

if units is None or die is None or keepout is None:
    failures.append(f"{args.shapes}: no units, die or keepout line")
if macros.is_empty():
    failures.append(f"{args.shapes}: no macro line")
if failures:
    for line in failures:
        print(f"FAIL fill_density: {line}")
    sys.exit(1)

# ----------------------------------------------------------------------------
#  Tile layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
scale = layout.dbu * units
if abs(scale - 1.0) > 1e-9:
    failures.append(f"GDS unit {layout.dbu} um against the database's {1 / units} um")

die_box = db.Box(*die)
die_area = die_box.area() / units ** 2
keepout_box = db.Box(*keepout) & die_box

# Windows of 800 um at a 400 um step, and one more row or column flush with
# the far edge where the steps fall short of it, as the kit's deck places them
def starts(low, high):
    size = int(window * units)
    pitch = int(step * units)
    if high - low <= size:
        return [low]
    found = list(range(low, high - size + 1, pitch))
    if found[-1] + size < high:
        found.append(high - size)
    return found

size = int(window * units)
windows = [db.Box(x, y, min(x + size, die[2]), min(y + size, die[3]))
           for x in starts(die[0], die[2]) for y in starts(die[1], die[3])]

print(f"# fill_density.py on {args.source}")
print(f"die {die_area:.1f} um2, keep-out {keepout_box.area() / units ** 2:.1f} um2 left without fill, "
      f"{len(windows)} windows of {window:g} um at a {step:g} um step (clipped to the die)")
if args.guard:
    print(f"fill kept clear of the guard in {args.guard}")
print()
print(f"{'layer':<10} {'guard um2':>10} {'fill shapes':>11} {'fill um2':>11} {'global':>8} {'filled':>8} "
      f"{'window min':>11} {'filled':>8} {'window max':>11} {'filled':>8}  kit rule (global, window)")

for name, number in layers.items():
    index = layout.find_layer(number, 0)
    if index is None:
        failures.append(f"no {name} ({number}/0) in {args.gds}")
        continue
    drawn = db.Region(top.begin_shapes_rec(index))
    drawn.merge()
    if drawn.is_empty():
        failures.append(f"{name} is empty in {args.gds}")
        continue
    filled = (drawn + fill[name]).merged()
    overlap = (drawn & fill[name]).area() / units ** 2
    if overlap > 0:
        failures.append(f"{overlap:.3f} um2 of {name} fill overlaps the layout")
    if (fill[name] & guard[name]).area() > 0:
        failures.append(f"{name} fill inside the guard")
    in_keepout = (fill[name] & db.Region(keepout_box)).area()
    if in_keepout > 0:
        failures.append(f"{name} fill in the keep-out")

    figures = []
    for region in (drawn, filled):
        total = region.area() / units ** 2 / die_area
        ratios = [(region & db.Region(box)).area() / box.area() for box in windows]
        figures.append((total, min(ratios), max(ratios), ratios))
    (plain_total, plain_min, plain_max, _), (fill_total, fill_min, fill_max, fill_ratios) = figures

    low, high, window_low, window_high = limits[name]
    rule = f"{low:.0%} to {high:.0%}"
    rule += f", {window_low:.0%} to {window_high:.0%}" if window_low is not None else ", none"
    print(f"{name:<10} {guard[name].area() / units ** 2:>10.0f} {fill[name].count():>11} {fill[name].area() / units ** 2:>11.0f} "
          f"{plain_total:>8.1%} {fill_total:>8.1%} {plain_min:>11.1%} {fill_min:>8.1%} "
          f"{plain_max:>11.1%} {fill_max:>8.1%}  {rule}")
    print(f"density {name} {fill_total:.4f} {fill_min:.4f} {fill_max:.4f}", file=sys.stderr)

    # A window under the kit's minimum is named with the area that fill could
    # not take there. Where the guard holds the shortfall, that is its
    # reason: the guard's free area in the window, filled as densely as the
    # filler filled the rest of the window's free area, would have made the
    # minimum up. Narrow gaps between wires take less fill than the die's
    # mean, so the window's own figure is used, and the die's only where
    # the window has almost no free area outside the guard.
    if window_low is None:
        continue
    blocked = (macros + db.Region(keepout_box)).merged()
    free = db.Region(die_box) - drawn - guard[name] - blocked
    reach = fill[name].area() / free.area() if free.area() else 0.0
    for box, ratio in zip(windows, fill_ratios):
        if ratio >= window_low:
            continue
        low_windows += 1
        area = box.area()
        window_region = db.Region(box)
        guarded = ((guard[name] - drawn - blocked) & window_region).area()
        held = (blocked & window_region).area()
        drawn_here = (drawn & window_region).area()
        fill_here = (fill[name] & window_region).area()
        free_here = (free & window_region).area()
        reach_here = fill_here / free_here if free_here > 0.05 * area else reach
        without_guard = ratio + guarded * reach_here / area
        place = (f"{name} window ({box.left / units:.0f}, {box.bottom / units:.0f}) to "
                 f"({box.right / units:.0f}, {box.top / units:.0f}) at {ratio:.1%}")
        shares = (f"drawn {drawn_here / area:.1%}, fill {fill_here / area:.1%}, guard {guarded / area:.1%}, "
                  f"macros and keep-out {held / area:.1%} of the window; fill took "
                  f"{fill_here / free_here if free_here else 0.0:.1%} of the free area here, {reach:.1%} over the die")
        if without_guard >= window_low:
            lows.append(f"{place}: the fill guard, about {without_guard:.1%} without it ({shares})")
        else:
            failures.append(f"{place}, under the window minimum of {window_low:.0%}, "
                            f"about {without_guard:.1%} without the guard ({shares})")

print()
for line in lows:
    print(f"window under the minimum, reason {line}")
if not low_windows:
    print("no window under the kit's window minimum with fill")

if fill["Metal1"].is_empty() and fill["Metal5"].is_empty():
    failures.append("no fill shapes")
for line in failures:
    print(f"FAIL fill_density: {line}")
sys.exit(1 if failures else 0)
