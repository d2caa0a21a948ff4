# ============================================================================
#  grade_115.sdc         Clock periods of the 115 MHz speed grade
# ============================================================================
# The one place where this grade's periods are stated. clk runs at
# 115 MHz; axi_clk is clk divided by two in every mode file, so its period
# (17.39 ns) follows. The shift mode's 40 ns tester clock is the same in
# both grades; only the bound on the reset wires there takes the core period.
set core_period 8.695

# The flow looks up its settings for the grade by this name
set speed_grade 115
