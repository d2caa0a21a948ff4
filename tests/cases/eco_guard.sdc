# ============================================================================
#  eco_guard.sdc       Functional mode, desc_ready hold past its setup
# ============================================================================

# The 125 MHz grade, at which the flow is closed
source constraints/wombat_ppe_125_func.sdc

# The minimum budget of desc_ready carries the sign of its maximum. Hold at
# its 73 endpoints then asks for about 4 ns more delay, where setup leaves
# 0.25 to 2.15 ns at the slow corner (run 18's routed database at 8.0 ns).
set_input_delay {*}$core_outside -min -4.35 [get_ports desc_ready]
