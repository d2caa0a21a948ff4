# ============================================================================
#  fill_extract.tcl    Parasitics of one database at both RC corners
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

# Vias take the technology LEF's resistance, and the nominal rules are
# scaled to maximum RC for the slow corner and minimum RC for the fast one,
# as the sign-off extracts.
set cuts {}
set layer {}
set handle [open $tech_lef]
foreach line [split [read $handle] \n] {
    lassign [regexp -inline -all {[^\s;]+} [lindex [split $line #] 0]] key value
    switch -- $key {
        LAYER      { set layer $value; set cut 0 }
        TYPE       { set cut [expr {$value eq "CUT"}] }
        RESISTANCE { if {$layer ne {} && $cut} { lappend cuts $layer $value; set layer {} } }
        END        { set layer {} }
    }
}
close $handle

read_db $::env(FILL_DB)
foreach {name ohms} $cuts {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules

# adjust_rc scales the extracted values, not those of the last call, so
# each corner takes its own factor. One net is checked against the factor,
# since a factor taken relative to the last call leaves the fast corner 11%
# low.
set probe {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getTotalCapacitance] > 0} {
        set probe $net
        break
    }
}
set nominal [$probe getTotalCapacitance]
foreach corner $corners {
    adjust_rc -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
    set ratio [expr {[$probe getTotalCapacitance] / $nominal}]
    if {abs($ratio - $rc_scale($corner)) > 0.001} {
        utl::error FLW 184 "[$probe getName] scaled by $ratio at $corner, not $rc_scale($corner)"
    }
    write_spef $::env(FILL_SPEF)_$corner.spef
}
