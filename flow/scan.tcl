# ============================================================================
#  scan.tcl            Tie cells and scan flop replacement
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(PNR_DIR)/1_floorplan.odb

# ----------------------------------------------------------------------------
#  Tie cells
# ----------------------------------------------------------------------------
# One tie cell per load, so that the constant pins of the memories take
# no track out of the channels. Every flop of the kit has a reset pin, so
# each flop without a reset takes a tie cell here too. Those are shared
# out after global placement, once the flops have locations.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    set cell [lindex [get_lib_cells */[file dirname $tie]] 0]
    set library [get_name [get_property $cell library]]
    repair_tie_fanout -separation 5 $library/$tie
}

# ----------------------------------------------------------------------------
#  Scan flops
# ----------------------------------------------------------------------------
# The chains reuse the scan ports of the netlist. Stitching waits for
# placement, which orders each chain by location.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"

# Replacement must come before the power grid, since scan_replace
# crashes on this kit once the grid exists.
scan_replace

file mkdir $::env(PNR_DIR)/reports
tee -file $::env(PNR_DIR)/reports/scan_config.rpt -quiet report_dft_config

stage_reports 2_scan
save_stage 2_scan
