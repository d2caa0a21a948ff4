# ============================================================================
#  design_defines.py   RTL defines of a layout's design file
# ============================================================================
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
arguments = parser.parse_args()

try:
    with open(arguments.design) as text:
        design = json.load(text)
except (OSError, ValueError) as error:
    print(f"design_defines: cannot read {arguments.design}: {error}", file=sys.stderr)
    sys.exit(1)

defines = design.get("defines", {})
if not isinstance(defines, dict):
    print(f"design_defines: defines in {arguments.design} are not a table", file=sys.stderr)
    sys.exit(1)

# A value that a shell would split or expand is refused rather than quoted
for name, value in sorted(defines.items()):
    if not re.fullmatch(r"[A-Za-z_]\w*", name) or not re.fullmatch(r"[\w.+-]*", str(value)):
        print(f"design_defines: define {name}={value} in {arguments.design} is not a plain word", file=sys.stderr)
        sys.exit(1)
    print(f"{name}={value}")
