# ============================================================================
#  fill_loss.tcl       Setup slack of each endpoint, with or without fill
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_db $::env(FILL_DB)
read_spef $::env(FILL_SPEF)

set ::clock_tree_built 1
set root [file normalize [file join [file dirname [info script]] ..]]
set here [pwd]
cd $root
source $::env(FILL_SDC)
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(FILL_SPEF)

# Endpoints
set handle [open $::env(FILL_OUTPUT) w]
puts $handle "session [file tail $::env(FILL_DB)] [file tail $::env(FILL_SPEF)] [file tail $::env(FILL_SDC)] under $::env(FILL_LOSS_SLACK)"
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(FILL_LOSS_SLACK)] {
    puts $handle [format "%.4f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
puts $handle "end"
close $handle
