# ============================================================================
#  shift_activity_bad.py  Shift activity with still and missing scan flops
# ============================================================================
import pathlib
import sys

CYCLES = 64
PERIOD_NS = 40

# The flops of tests/cases/scan_shift_bad.v. f2b (scan enable tied low) and
# f5a, f5b (behind a closed clock gate) never toggle, and f6b is left out.
TOGGLING = ["f0a", "f0b", "f1a", "f1b", "f2a", "f3a", "f3b", "f4a", "f4b", "f6a", "f7a"]
STILL = ["f2b", "f5a", "f5b"]

duration = CYCLES * PERIOD_NS
lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
         "(TIMESCALE 1ns)", f"(DURATION {duration})", " (INSTANCE scan_shift_tb", "  (INSTANCE dut",
         "   (NET", f"    (clk (T0 {duration // 2}) (T1 {duration // 2}) (TX 0) (TC {2 * CYCLES}))", "   )"]
for name in TOGGLING + STILL:
    toggles = 0 if name in STILL else CYCLES // 2
    lines += [f"   (INSTANCE {name}", "    (NET",
              f"     (Q (T0 {duration // 2}) (T1 {duration // 2}) (TX 0) (TC {toggles}))", "    )", "   )"]
lines += ["  )", " )", ")"]

out = pathlib.Path(sys.argv[1])
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines) + "\n")
