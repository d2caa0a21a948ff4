# ============================================================================
#  wombat_ppe_sky130.sdc  Functional constraints, sky130hd reference
# ============================================================================

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 11.764 [get_ports clk]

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

# bist_en is left free, so its path to the sequencer's input flop is timed
# against the port's 4.0 ns budget

# ----------------------------------------------------------------------------
#  Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macro has a typical view only, so its own delays carry 10% instead
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
#  Boundary
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports desc_*]

# The budgets keep the share of the period that the IHP tile gives each
# interface. They count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside  [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
#  Header in, west edge
# ----------------------------------------------------------------------------
set header_inputs [get_ports {hdr_valid hdr_data* hdr_last hdr_port hdr_len*}]
set_input_delay  {*}$core_outside -max 4.74 $header_inputs
set_input_delay  {*}$core_outside -min 0.00 $header_inputs
set_output_delay {*}$core_outside -max 4.74 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0.00 [get_ports hdr_ready]

# ----------------------------------------------------------------------------
#  Descriptor out, east edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 5.89 [get_ports desc_ready]
set_input_delay  {*}$core_outside -min 0.00 [get_ports desc_ready]
set_output_delay {*}$core_outside -max 5.89 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_outside -min 0.00 [get_ports {desc_valid desc_data*}]

# ----------------------------------------------------------------------------
#  AXI4-Lite slave, south edge
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$bus_outside -max 10.55 $axi_inputs
set_input_delay  {*}$bus_outside -min  0.00 $axi_inputs
set_output_delay {*}$bus_outside -max 10.55 $axi_outputs
set_output_delay {*}$bus_outside -min  0.00 $axi_outputs

# ----------------------------------------------------------------------------
#  BIST, interrupt and test, south edge
# ----------------------------------------------------------------------------
set control_inputs  [get_ports {bist_en bist_start test_mode scan_en scan_in*}]
set control_outputs [get_ports {bist_done bist_fail* irq scan_out*}]
set_input_delay  {*}$core_outside -max 5.41 $control_inputs
set_input_delay  {*}$core_outside -min 0.00 $control_inputs
set_output_delay {*}$core_outside -max 5.41 $control_outputs
set_output_delay {*}$core_outside -min 0.00 $control_outputs

# ----------------------------------------------------------------------------
#  Resets
# ----------------------------------------------------------------------------
set_input_delay 0.00 -clock clk     [get_ports rst_n]
set_input_delay 0.00 -clock axi_clk [get_ports axi_rst_n]

# rst_n and axi_rst_n are asynchronous and enter only the first stage of their
# own synchronizer. Their wire is bounded to one core period.
set_max_delay 11.764 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# The reset hold check is dropped, because the synchronizer accepts any arrival
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
