# ============================================================================
#  fill_loss_bad.py    Endpoint losses under fill beyond the guard's bound
# ============================================================================
import pathlib
import sys

out = pathlib.Path(sys.argv[1])
(out / "loss").mkdir(parents=True, exist_ok=True)
(out / "fill_tile.log").write_text("[INFO FLW-0181] 0 fill shapes removed from the keep-out\n")

# u_core.pc_reg[3]/D loses 1.10 ns in func, beyond a 1.15 ns bound over a
# 0.35 ns bar; the other endpoints lose at most 0.30 ns
slacks = {
    "func": {"u_core.pc_reg[3]/D": (1.30, 0.20), "u_core.ir_reg[0]/D": (0.80, 0.55)},
    "shift": {"u_core.pc_reg[3]/D": (1.90, 1.70), "scan_out[0]": (0.60, 0.30)},
    "bist": {"u_bist.addr_reg[1]/D": (0.90, 0.75), "u_bist.state_reg[0]/D": (1.40, 1.20)},
}
for mode, ends in slacks.items():
    for index, variant in enumerate(("plain", "filled")):
        lines = [f"session {variant}.odb {variant}_slow.spef wombat_ppe_{mode}.sdc under 2.5"]
        lines += [f"{values[index]:.4f} {end}" for end, values in ends.items()]
        (out / "loss" / f"{mode}_{variant}.slack").write_text("\n".join(lines + ["end"]) + "\n")
