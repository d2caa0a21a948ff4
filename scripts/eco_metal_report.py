# ============================================================================
#  eco_metal_report.py Spares, routes and slack of the metal-only ECO case
# ============================================================================
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--base-signoff", required=True)
parser.add_argument("--only", default="")
args = parser.parse_args()

failures = []


def read(path):
    if not os.path.exists(path):
        failures.append(f"no {path}")
        return ""
    with open(path) as handle:
        return handle.read()


patch = read(f"{args.dir}/patch/patch.rpt")
route = read(f"{args.dir}/reports/eco_route.rpt")
hold = read(f"{args.dir}/reports/eco_hold.rpt")
antenna = read(f"{args.dir}/antenna/antenna_strict.rpt")

# ----------------------------------------------------------------------------
#  Patch and spares
# ----------------------------------------------------------------------------
print("Metal-only ECO case\n")
changed = {}
for line in patch.splitlines():
    if re.match(r"^  changed ", line):
        key = re.sub(r"\\\[\d+\\\]", "[*]", line.split(None, 2)[2])
        changed[key] = changed.get(key, 0) + 1
for line in patch.splitlines():
    if re.match(r"^(sinks|  new|substitution|direct|patch from|remapped|patch centre|check|moved loads)", line):
        print(line)
    if line.startswith("sinks"):
        for key, count in changed.items():
            print(f"  changed  {key} ({count} bits)")
print()
table = re.search(r"(?ms)^spare +master.*?(?=^\s*$)", patch)
if table is None:
    failures.append("the patch report has no table of spares")
else:
    print("Spares used\n")
    print(table.group(0))

# ----------------------------------------------------------------------------
#  Routes
# ----------------------------------------------------------------------------
nets = re.findall(r"(?m)^net (\S+)$", route)
print(f"Nets rerouted: {len(nets)}")
for net in nets:
    print(f"  {net}")
print()
layers = re.search(r"(?ms)^layer +before +after$.*?(?=^\s*$)", route)
if layers is None:
    failures.append("the route report has no table of layers")
else:
    print("Wire of the rerouted nets by layer (um, or vias)\n")
    print(layers.group(0))
for line in route.splitlines():
    if re.match(r"^(router markers|antenna rounds|diodes connected|diode )", line):
        print(line)
print()

# ----------------------------------------------------------------------------
#  Hold repair
# ----------------------------------------------------------------------------
summary = re.search(r"(?ms)^worst slack \(ns\) +before +after$.*?(?=^\s*$)", hold)
repairs = re.search(r"(?ms)^endpoint +corner +before +after +group_um +spares$.*?(?=^\s*$)", hold)
if summary is None or repairs is None:
    failures.append("the hold report has no table of slack or of repairs")
else:
    print("Hold repair at the stage's extracted parasitics\n")
    for line in hold.splitlines():
        if re.match(r"^(hold margin|hold rounds|hold repairs)", line):
            print(line)
    print()
    print(summary.group(0).rstrip() + "\n")
    print(repairs.group(0).rstrip() + "\n")

# ----------------------------------------------------------------------------
#  Slack before and after
# ----------------------------------------------------------------------------
reports = {}
for title, path in (("base", args.base_signoff), ("eco", args.signoff)):
    text = read(path)
    reports[title] = json.loads(text) if text else {"figures": {}, "checks": {}, "verdict": "missing"}

names = sorted({name for report in reports.values() for name in report["figures"]
                if re.match(r"^(setup|hold)_slack_\w+?_\w+_ns$", name) and name.count("_") >= 4})
print("Slack by mode and corner (ns), sign-off of the base and of the case\n")
print(f"{'check':<7} {'mode':<6} {'corner':<18} {'base':>9} {'eco':>9} {'change':>9}")
rows = 0
for name in names:
    match = re.match(r"^(setup|hold)_slack_(func|shift|bist)_(.+)_ns$", name)
    if not match:
        continue
    before = reports["base"]["figures"].get(name)
    after = reports["eco"]["figures"].get(name)
    if before is None or after is None:
        failures.append(f"{name} missing from {'the base' if before is None else 'the case'}")
        continue
    rows += 1
    print(f"{match.group(1):<7} {match.group(2):<6} {match.group(3):<18} {before:+9.3f} {after:+9.3f} {after - before:+9.3f}")
if rows == 0:
    failures.append("no slack figures in the sign-off reports")
print()

# ----------------------------------------------------------------------------
#  Verdicts
# ----------------------------------------------------------------------------
eco = reports["eco"]
frozen = eco.get("checks", {}).get("frozen", {})
if frozen.get("figures"):
    print("Frozen base, as the sign-off counts it: "
          + ", ".join(f"{name} {value['value'] if isinstance(value, dict) else value}"
                      for name, value in sorted(frozen["figures"].items())))
    for item in frozen.get("items", []):
        print(f"  {item.get('name')}: {item.get('status')}, {item.get('text')}")
print(f"Sign-off of the case ({eco.get('name')}): {eco.get('verdict')}")
for name, check in eco.get("checks", {}).items():
    status = check.get("status")
    if status not in ("pass", "n/a"):
        print(f"  {name}: {status}")
        if status != "not run":
            failures.append(f"sign-off check {name} is {status}")
if args.only:
    left_out = [name for name in eco.get("checks", {}) if name not in args.only.split(",")]
    print(f"  left out by --only {args.only}: {', '.join(eco.get('not_run') or left_out)}")
if eco.get("verdict") not in ("PASS", "PARTIAL"):
    failures.append(f"the case's sign-off verdict is {eco.get('verdict')}")
for name in ("frozen", "equiv"):
    if eco.get("checks", {}).get(name, {}).get("status") != "pass":
        failures.append(f"{name} did not pass")
verdict = re.search(r"(?m)^(PASS|FAIL) antenna_strict:.*$", antenna)
print(f"Strict antenna deck on the case's GDS: {verdict.group(0) if verdict else 'no verdict'}")
if verdict is None or verdict.group(1) != "PASS":
    failures.append("the strict antenna deck did not pass on the case's GDS")
print()

for failure in failures:
    print(f"FAIL eco_metal: {failure}")
if failures:
    sys.exit(1)
print("PASS eco_metal: the case signs off against the base")
