# ============================================================================
#  mode_shift.sdc         Scan shift mode constraints, IHP SG13G2
#  Read through a grade's entry file (wombat_ppe_<mode>.sdc for 115 MHz,
#  wombat_ppe_125_<mode>.sdc for 125 MHz), which sets core_period first.
# ============================================================================

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
# The tester drives one 25 MHz clock into both clock pins
create_clock -name scan_clk -period 40.0 [get_ports {clk axi_clk}]

# The 150 ps pin skew between clk and axi_clk is not added here. A chain that
# passes between the two trees does so through a lockup latch, which gives the
# link half a period of hold margin, and the other paths between the trees end
# at functional inputs that a shift does not use.
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
#  Mode
# ----------------------------------------------------------------------------
# Reset synchronizers bypassed, clock gates held open
set_case_analysis 1 [get_ports test_mode]
# Scan multiplexers select the chain
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
#  Ports
# ----------------------------------------------------------------------------
# The tester keeps the functional budgets, against its own clock
set core_clock scan_clk
set bus_clock  scan_clk
source [file join [file dirname [info script]] wombat_ppe_common.sdc]
