# ============================================================================
#  eco_case.py         Outcome of a planted ECO stage case
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
CLASSES = ("setup WNS (ns)", "setup TNS (ns)", "setup endpoints", "hold WNS (ns)",
           "hold endpoints", "slew pins", "memory slew pins", "capacitance pins", "fanout pins")

ROW = re.compile(r"^(?P<title>\S.*?)\s+(?P<corner>slow|fast)\s+(?P<before>[-+]?\d+(?:\.\d+)?)"
                 r"\s+(?P<after>[-+]?\d+(?:\.\d+)?)$")


class Refused(Exception):
    pass


# ----------------------------------------------------------------------------
#  Stage outputs
# ----------------------------------------------------------------------------
def read_text(path):
    if not path.is_file():
        raise Refused(f"no {path}")
    return path.read_text(errors="replace")


def exit_status(folder):
    text = read_text(folder / "logs" / "10_eco.exit").strip()
    if not text.isdigit():
        raise Refused(f"unreadable exit status '{text}'")
    return int(text)


def errors(log):
    return [line.strip() for line in log.splitlines() if line.startswith("[ERROR")]


# The table runs from its header to the first blank line, and every one of
# its lines must be a row of a known class.
def table(report):
    lines = report.splitlines()
    if not lines or not re.match(r"^class\s+corner\s+before\s+after$", lines[0]):
        raise Refused("the report does not open with a before and after table")
    rows = {}
    for line in lines[1:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match or match["title"] not in CLASSES:
            raise Refused(f"unparsed table line '{line}'")
        rows[match["title"], match["corner"]] = (float(match["before"]), float(match["after"]))
    missing = [f"{title} at {corner}" for title in CLASSES for corner in CORNERS
               if (title, corner) not in rows]
    if missing:
        raise Refused(f"the table lacks {', '.join(missing)}")
    return rows


# ----------------------------------------------------------------------------
#  Cases
# ----------------------------------------------------------------------------
def setup_case(folder):
    status = exit_status(folder)
    log = read_text(folder / "logs" / "10_eco.out")
    if status != 0 or errors(log):
        found = errors(log) or [line.strip() for line in log.splitlines() if line.startswith("Signal ")]
        raise Refused(f"the stage stopped (exit {status}) {' '.join(found[:1])}".strip())
    if not (folder / "10_eco.odb").is_file():
        raise Refused("the stage wrote no 10_eco.odb")
    if not re.search(r"\[INFO RSZ-0094\] Found \d+ endpoints with setup violations", log):
        raise Refused("the log shows no setup repair")

    rows = table(read_text(folder / "reports" / "10_eco.rpt"))
    before = sum(rows["setup endpoints", corner][0] for corner in CORNERS)
    after = sum(rows["setup endpoints", corner][1] for corner in CORNERS)
    wns_before, wns_after = rows["setup WNS (ns)", "slow"]
    tns_before, tns_after = rows["setup TNS (ns)", "slow"]
    if before == 0:
        raise Refused("no setup endpoint failed before repair, so the miss was not planted")
    figures = (f"setup endpoints {before:.0f} to {after:.0f}, slow WNS {wns_before:+.3f} to "
               f"{wns_after:+.3f} ns, slow TNS {tns_before:+.3f} to {tns_after:+.3f} ns")
    if after == 0:
        return f"setup miss mended, {figures}"
    if after < before or wns_after > wns_before:
        return f"setup miss reduced, {figures}"
    raise Refused(f"setup miss not reduced, {figures}")


def guard_case(folder):
    status = exit_status(folder)
    log = read_text(folder / "logs" / "10_eco.out")
    found = errors(log)
    if status == 0:
        raise Refused("the stage completed")
    if not found:
        raise Refused(f"the stage stopped (exit {status}) without an error message")
    if len(found) > 1 or not re.match(r"\[ERROR FLW-0125\] ECO made .+ worse$", found[0]):
        raise Refused(f"the stage stopped for another reason: {found[0]}")
    if (folder / "10_eco.odb").exists():
        raise Refused("the refused ECO left 10_eco.odb behind")
    return f"the guard refused the ECO: {found[0]}"


def main():
    parser = argparse.ArgumentParser(description="Outcome of a planted ECO stage case")
    parser.add_argument("case", choices=("setup", "guard"))
    parser.add_argument("folder", type=Path, help="PNR_DIR of the case run")
    args = parser.parse_args()

    check = setup_case if args.case == "setup" else guard_case
    try:
        print(f"PASS eco_case {args.case}: {check(args.folder)}")
    except Refused as reason:
        print(f"FAIL eco_case {args.case}: {reason}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
