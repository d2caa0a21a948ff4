# ============================================================================
#  hold_miss.sdc       Functional mode, hold missed past a rerouted wire
# ============================================================================

source constraints/wombat_ppe_125_func.sdc

# Planted hold miss. stage3_reg drives stage4_reg of the core's reset
# synchronizer by one short wire, with about 0.18 ns of hold slack at the
# fast corner under the usual 0.05 ns of uncertainty. A hold uncertainty of
# 0.25 ns at stage4_reg's clock pin leaves its D and SCD inputs short by
# about 0.02 ns, which one spare buffer or one pair of spare inverters
# mends.
set_clock_uncertainty -hold 0.25 [get_pins u_rst_core.stage4_reg/CLK]
