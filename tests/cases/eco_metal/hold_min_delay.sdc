# ============================================================================
#  hold_min_delay.sdc  Functional mode, hold missed under a minimum delay
# ============================================================================

source constraints/wombat_ppe_125_func.sdc

# Planted hold miss outside the clock's path group. The wire from
# stage3_reg to stage4_reg/D takes about 0.13 ns from the clock pin at the
# fast corner, and the D input's hold time there is -0.10 ns, so a minimum
# delay of 0.26 ns leaves it short by about 0.03 ns, which one spare buffer
# mends. The exception puts the path in the path delay group, which
# find_timing_paths does not walk.
set_min_delay 0.26 -ignore_clock_latency \
    -from [get_pins u_rst_core.stage3_reg/CLK] -to [get_pins u_rst_core.stage4_reg/D]
