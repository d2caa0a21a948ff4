# ============================================================================
#  wombat_ppe_common.sdc  Derates, boundary and port budgets, IHP modes
# ============================================================================

# ----------------------------------------------------------------------------
#  Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
#  Boundary
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports desc_*]

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set bus_outside  [at_mean_arrival $bus_clock]

# ----------------------------------------------------------------------------
#  Header in, west edge
# ----------------------------------------------------------------------------
set header_inputs [get_ports {hdr_valid hdr_data* hdr_last hdr_port hdr_len*}]
set_input_delay  {*}$core_outside -max 3.50 $header_inputs
set_input_delay  {*}$core_outside -min 0.00 $header_inputs
set_output_delay {*}$core_outside -max 3.50 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0.00 [get_ports hdr_ready]

# ----------------------------------------------------------------------------
#  Descriptor out, east edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 4.35 [get_ports desc_ready]
set_input_delay  {*}$core_outside -min 0.00 [get_ports desc_ready]
set_output_delay {*}$core_outside -max 4.35 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_outside -min 0.00 [get_ports {desc_valid desc_data*}]

# ----------------------------------------------------------------------------
#  AXI4-Lite slave, south edge
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$bus_outside -max 7.80 $axi_inputs
set_input_delay  {*}$bus_outside -min 0.00 $axi_inputs
set_output_delay {*}$bus_outside -max 7.80 $axi_outputs
set_output_delay {*}$bus_outside -min 0.00 $axi_outputs

# ----------------------------------------------------------------------------
#  BIST, interrupt and test, south edge
# ----------------------------------------------------------------------------
set control_inputs  [get_ports {bist_en bist_start test_mode scan_en scan_in*}]
set control_outputs [get_ports {bist_done bist_fail* irq scan_out*}]
set_input_delay  {*}$core_outside -max 4.00 $control_inputs
set_input_delay  {*}$core_outside -min 0.00 $control_inputs
set_output_delay {*}$core_outside -max 4.00 $control_outputs
set_output_delay {*}$core_outside -min 0.00 $control_outputs

# ----------------------------------------------------------------------------
#  Resets
# ----------------------------------------------------------------------------
set_input_delay 0.00 -clock $core_clock [get_ports rst_n]
set_input_delay 0.00 -clock $bus_clock  [get_ports axi_rst_n]

# rst_n and axi_rst_n are asynchronous and enter only the first stage of their
# own synchronizer (with test_mode high they drive the flop clears directly).
# Their wire is bounded to one core period of the grade.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# The reset hold check is dropped, because the synchronizer accepts any arrival
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
