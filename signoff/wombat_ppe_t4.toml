# ----------------------------------------------------------------------------
# wombat_ppe_t4.toml : sign-off of the four-thread derivative
# ----------------------------------------------------------------------------
include = "signoff/wombat_ppe_t4.limits.toml"
design  = "designs/wombat_ppe_t4.json"
patience = 4

[files]
synth = "build/wombat_ppe_t4/synth/ihp/wombat_ppe.v"
odb   = "build/wombat_ppe_t4/pnr/final.odb"
gds   = "build/wombat_ppe_t4/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wombat_ppe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wombat_ppe_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/wombat_ppe_bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "axi_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins act directly on the flops while scan shifts"

[[crossing]]
scheme = "synchroniser"
modes  = ["func", "bist"]
from   = ["rst_n", "axi_rst_n"]
reason = "each reset pin is asynchronous and enters its domain only through a three-flop synchronizer of both edges"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the eight chains are inserted by the physical flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the axi_clk tree to the clk tree, transparent while the launching clock is low, so that the capturing tree takes the old bit across the skew between the trees"

# ----------------------------------------------------------------------------
# Port budgets that the specification sets beyond the locked ones
# ----------------------------------------------------------------------------
# The shift mode keeps the functional budgets of each interface against the
# tester's 40 ns clock, as its SDC sets them. test_mode and scan_en are held
# by case analysis in every mode, so no budget applies to them.
[[timing.port]]
name      = "hdr_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name      = "bist_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "irq"
modes     = ["func", "bist", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave has 32-bit data and word registers, so the byte address bits below the word are ignored"
