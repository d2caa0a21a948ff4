# ============================================================================
#  eco_metal_config.py Design and sign-off files of the metal-only ECO case
# ============================================================================
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description of the tile")
parser.add_argument("--config", required=True, help="sign-off configuration of the tile")
parser.add_argument("--sources", required=True, help="folder of the patched rtl/ and tb/")
parser.add_argument("--synth", required=True)
parser.add_argument("--layout", required=True, help="folder of the ECO's final.odb and final.gds")
parser.add_argument("--start", required=True, help="the base database")
parser.add_argument("--base-only", action="store_true", help="the tile's configuration on the base's layout")
parser.add_argument("--design-out", required=True)
parser.add_argument("--config-out", required=True)
args = parser.parse_args()


def fail(text):
    print(f"FAIL eco_metal_config: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
#  Design description
# ----------------------------------------------------------------------------
# The RTL, the bench and the model are read from the patched copy. The
# firmware images, the specification and the constraints are the tile's.
with open(args.design) as handle:
    design = json.load(handle)


def copied(path):
    if not (path.startswith("rtl/") or path.startswith("tb/")):
        return path
    return f"{args.sources}/{path}"


if args.base_only:
    args.design_out = args.design
design["files"] = [copied(path) for path in design["files"]]
design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
design["model"] = copied(design["model"])
if not args.base_only and not any(path.startswith(args.sources) for path in design["files"]):
    fail(f"{args.design} names no RTL under rtl/")
if not args.base_only:
    with open(args.design_out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

# ----------------------------------------------------------------------------
#  Configuration
# ----------------------------------------------------------------------------
# Every setting of the tile holds. Only the design, the files and the
# frozen base differ.
with open(args.config) as handle:
    text = handle.read()
replacements = [
    (r'(?m)^design\s*=\s*".*"$', f'design  = "{args.design_out}"'),
    (r'(?m)^synth\s*=\s*".*"$', f'synth = "{args.synth}"'),
    (r'(?m)^odb\s*=\s*".*"$', f'odb   = "{args.layout}/final.odb"'),
    (r'(?m)^gds\s*=\s*".*"$', f'gds   = "{args.layout}/final.gds"'),
]
for pattern, replacement in replacements:
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        fail(f"{args.config} has {count} lines for {pattern}, not one")
if args.base_only:
    with open(args.config_out, "w") as handle:
        handle.write(text)
    sys.exit(0)
if re.search(r"(?m)^\[frozen\]", text):
    fail(f"{args.config} already has a [frozen] section")
text = text.rstrip("\n") + f"""

# ----------------------------------------------------------------------------
# Metal-only ECO against the base
# ----------------------------------------------------------------------------
[frozen]
start = "{args.start}"
keep  = ["base_layers", "pins", "outline"]
"""
with open(args.config_out, "w") as handle:
    handle.write(text)
