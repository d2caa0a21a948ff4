# ============================================================================
#  fill.tcl            Filler cells, supply check and final views
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(PNR_DIR)/10_eco.odb

# ----------------------------------------------------------------------------
#  Fill and supply
# ----------------------------------------------------------------------------
filler_placement $filler_cells
connect_supply
check_grid
check_placement -verbose

save_stage 11_fill

# ----------------------------------------------------------------------------
#  Final views
# ----------------------------------------------------------------------------
set final $::env(PNR_DIR)/final
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells $filler_cells $final.v
write_verilog -include_pwr_gnd ${final}_pg.v

# Parasitics of the ECO stage, maximum RC at the slow corner and minimum RC
# at the fast one
foreach corner $corners {
    read_spef -corner $corner $::env(PNR_DIR)/10_eco_$corner.spef
}
stage_reports 11_fill extracted
