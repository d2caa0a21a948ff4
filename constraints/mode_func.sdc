# ============================================================================
#  mode_func.sdc          Functional mode constraints, IHP SG13G2
#  Read through a grade's entry file (wombat_ppe_<mode>.sdc for 115 MHz,
#  wombat_ppe_125_<mode>.sdc for 125 MHz), which sets core_period first.
# ============================================================================

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period $core_period [get_ports clk]

# axi_clk is made from clk by the chip clock controller, with its rising edges
# on every second rising edge of clk, so it is timed as clk divided by two.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The clk and axi_clk pins may arrive up to 150 ps apart at the tile boundary,
# which no tree inside the tile can correct. The skew is added to every path
# between the two clocks, in both directions.
set_clock_uncertainty -setup 0.41 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.41 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.20 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  0.20 -from [get_clocks axi_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
#  Mode
# ----------------------------------------------------------------------------
# Reset synchronizers in use, clock gates under their enables
set_case_analysis 0 [get_ports test_mode]
# Scan multiplexers select functional data
set_case_analysis 0 [get_ports scan_en]

# bist_en is left free. Its edges enter and leave BIST while clk runs, and
# it reaches only the sequencer's input flop, whose path is timed here
# against the port's 4.0 ns budget.

# ----------------------------------------------------------------------------
#  Ports
# ----------------------------------------------------------------------------
set core_clock clk
set bus_clock  axi_clk
source [file join [file dirname [info script]] wombat_ppe_common.sdc]
