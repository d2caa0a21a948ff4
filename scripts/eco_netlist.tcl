# ============================================================================
#  eco_netlist.tcl     Cell, pin and net table for the metal-only ECO
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

if {[info exists ::env(ECO_DB)]} {
    read_db $::env(ECO_DB)
} else {
    read_physical_views
    read_verilog $::env(ECO_VERILOG)
    link_design $design
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Table
# ----------------------------------------------------------------------------
set handle [open $::env(ECO_TABLE) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $handle [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $handle [join [list inst [$inst getName] [$master getName] $center_x $center_y [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        puts $handle [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
    }
}
close $handle
