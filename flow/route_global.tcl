# ============================================================================
#  route_global.tcl    Global route, antenna repair and routed timing
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(PNR_DIR)/7_cts.odb
shift_paths_timed

set reports $::env(PNR_DIR)/reports

# ----------------------------------------------------------------------------
#  Diodes at the memory inputs
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] macro_antennas.tcl]
place_macro_diodes $reports/8_macro_diodes.rpt

# ----------------------------------------------------------------------------
#  Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeFileBegin $reports/8_congestion.rpt
global_route -verbose -congestion_report_file $reports/8_congestion_markers.rpt
utl::teeFileEnd

# ----------------------------------------------------------------------------
#  Timing on the route, and repair
# ----------------------------------------------------------------------------
# Routed wires read slower than the placement estimate, so the paths are
# recorded first and then repaired with an incremental reroute of the
# nets that the repair touches.
estimate_parasitics -global_routing
tee -file $reports/8_worst_paths.rpt -quiet \
    {report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 -sort_by_slack}
tee -append -file $reports/8_worst_paths.rpt -quiet \
    {report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 -sort_by_slack}

# The sign-off extraction (maximum RC) reads loads well above the global
# route's estimate on the nets near their limits, mostly the write data into
# the memories, so repair keeps the margins of common.tcl in hand.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
if {[remove_rebuffer_chains] > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
place_macro_diodes $reports/8_macro_diodes_repair.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair_markers.rpt

# ----------------------------------------------------------------------------
#  Antennas
# ----------------------------------------------------------------------------
# Diodes go in at the global route, where each one costs only an
# incremental reroute of its net.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $reports/8_antennas.rpt
check_placement -verbose
connect_supply

stage_reports 8_route_global global_routing
save_stage 8_route_global
