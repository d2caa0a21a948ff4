# ============================================================================
#  hold_setup.sdc      Functional mode, hold miss on the worst setup path
# ============================================================================

source constraints/wombat_ppe_func.sdc

# Planted hold miss, as in hold_miss.sdc
set_clock_uncertainty -hold 0.25 [get_pins u_rst_core.stage4_reg/CLK]

# The D input is also held to 1.08 ns from stage3_reg's clock pin. Less the
# 0.34 ns from clock to D and the 0.35 ns setup time at the slow corner, that
# leaves it the tile's worst endpoint at about +0.39 ns, just above the
# 115 MHz grade's target of 0.35 ns, so any buffer ahead of the pin takes
# setup below the target.
set_max_delay 1.08 -ignore_clock_latency \
    -from [get_pins u_rst_core.stage3_reg/CLK] -to [get_pins u_rst_core.stage4_reg/D]
