#!/usr/bin/env python3
# ============================================================================
#  unit_count.py       Cells by kind and unit, two layouts side by side
# ============================================================================
import argparse
import fnmatch
import json
import re
import sys

KINDS = [
    ("registers",   ["sg13g2_dfrbp*", "sg13g2_sdf*", "sg13g2_df*"]),
    ("lockup",      ["sg13g2_dllrq*"]),
    ("clock_gates", ["sg13g2_slgcp*", "sg13g2_lgcp*"]),
    ("buffers",     ["sg13g2_buf_*", "sg13g2_dlygate*"]),
    ("ties",        ["sg13g2_tie*"]),
    ("macros",      ["RM_IHPSG13_*"]),
]
COLUMNS = ["registers", "clock_gates", "logic"]


def fail(message):
    print(f"FAIL unit_count: {message}")
    sys.exit(1)


def kind_of(master):
    for kind, patterns in KINDS:
        if any(fnmatch.fnmatch(master, pattern) for pattern in patterns):
            return kind
    if not master.startswith("sg13g2_"):
        return None
    return "logic"


def leaf_kind(path, master):
    kind = kind_of(master)
    if kind is None:
        fail(f"{path}: cell type {master} is neither a kit cell nor a module")
    return kind


def read_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    modules = design.get("modules")
    if not modules:
        fail(f"{path}: no modules")
    modules = {name: module for name, module in modules.items()
               if not int(module.get("attributes", {}).get("blackbox", "0"), 2)}
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules")
    return modules, tops[0]


# ----------------------------------------------------------------------------
#  Counts per unit
# ----------------------------------------------------------------------------
# A unit is an instance under the top, and under u_core an instance under
# the core; the core's own registers and logic form the unit 'u_core'.
def unit_counts(path):
    modules, top = read_netlist(path)
    memo = {}

    def totals(name):
        if name in memo:
            return memo[name]
        count = dict.fromkeys([kind for kind, _ in KINDS] + ["logic"], 0)
        for cell in modules[name]["cells"].values():
            master = cell["type"]
            if master in modules:
                for kind, value in totals(master).items():
                    count[kind] += value
                continue
            count[leaf_kind(path, master)] += 1
        memo[name] = count
        return count

    units = {}

    def add(unit, count):
        entry = units.setdefault(unit, dict.fromkeys(count, 0))
        for kind, value in count.items():
            entry[kind] += value

    def own(name):
        count = dict.fromkeys([kind for kind, _ in KINDS] + ["logic"], 0)
        for cell in modules[name]["cells"].values():
            if cell["type"] not in modules:
                count[leaf_kind(path, cell["type"])] += 1
        return count

    add("(top)", own(top))
    for instance, cell in modules[top]["cells"].items():
        if cell["type"] not in modules:
            continue
        unit = re.sub(r"\[\d+\]", "", instance.lstrip("\\"))
        if unit == "u_core":
            add("u_core", own(cell["type"]))
            for inner, inner_cell in modules[cell["type"]]["cells"].items():
                if inner_cell["type"] in modules:
                    add("u_core." + re.sub(r"\[\d+\]", "", inner.lstrip("\\")), totals(inner_cell["type"]))
        else:
            add(unit, totals(cell["type"]))
    return units, totals(top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="hierarchical netlist (JSON) of the tile")
    parser.add_argument("other", help="hierarchical netlist (JSON) of the derivative")
    parser.add_argument("--names", nargs=2, default=["tile", "derivative"])
    args = parser.parse_args()

    base, base_total = unit_counts(args.base)
    other, other_total = unit_counts(args.other)
    print(f"unit_count: {args.base} ({args.names[0]}) against {args.other} ({args.names[1]})")
    print(f"{'unit':<22}" + "".join(f"{kind:>12}{'rise':>7}" for kind in COLUMNS))
    zero = dict.fromkeys(base_total, 0)
    for unit in sorted(set(base) | set(other)):
        first = base.get(unit, zero)
        second = other.get(unit, zero)
        print(f"{unit:<22}" + "".join(f"{second[kind]:>12}{second[kind] - first[kind]:>+7}" for kind in COLUMNS))
    print(f"{'total':<22}" + "".join(f"{other_total[kind]:>12}{other_total[kind] - base_total[kind]:>+7}" for kind in COLUMNS))
    print(f"{'tile total':<22}" + "".join(f"{base_total[kind]:>12}{'':>7}" for kind in COLUMNS))
    print("end")


if __name__ == "__main__":
    main()
