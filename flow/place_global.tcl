# ============================================================================
#  place_global.tcl    Global placement and pin assignment
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(PNR_DIR)/3_pdn.odb

# ----------------------------------------------------------------------------
#  Cells, then pins, then cells again
# ----------------------------------------------------------------------------
# Pins keep the windows that the floorplan gave them and are only ordered
# here, against a first placement that ignores them.
global_placement -skip_io -density $place_density

place_pins_in_windows

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
#  Spare cells
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] spares.tcl]
place_spares $::env(PNR_DIR)/reports/4_spares.rpt
connect_supply
keep_spares

lassign [unconstrained_endpoints] scan_pins other_pins
if {[llength $other_pins] > 0} {
    utl::error FLW 113 "[llength $other_pins] unconstrained endpoints: [lrange $other_pins 0 9]"
}

stage_reports 4_place_global
save_stage 4_place_global
