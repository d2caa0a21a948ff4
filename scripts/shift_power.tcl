# ============================================================================
#  shift_power.tcl     Scan shift power from the chain simulation
# ============================================================================

set run $::env(SHIFT_RUN)

# ----------------------------------------------------------------------------
#  Views of the sign-off's power run
# ----------------------------------------------------------------------------
# The Liberty list is taken from the sign-off's own power script, so that the
# memories' copies with combinational read arcs are read here too
namespace eval ::so {}
set script [open $run/power/power.tcl]
foreach line [split [read $script] \n] {
    if {[string match {set ::so::libs *} $line]} {
        eval $line
    }
}
close $script
if {![info exists ::so::libs]} {
    puts "FAIL shift_power: no Liberty list in $run/power/power.tcl"
    exit 1
}
foreach library $::so::libs {
    read_liberty $library
}
read_db $run/layout/final.odb

set spef [glob -nocomplain $run/parasitics/typ_*.spef]
if {[llength $spef] != 1} {
    puts "FAIL shift_power: no typical SPEF in $run/parasitics"
    exit 1
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ----------------------------------------------------------------------------
#  Shift mode and the simulated activity
# ----------------------------------------------------------------------------
source $::env(SHIFT_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_saif -scope scan_shift_tb/dut $::env(SHIFT_ACTIVITY)

# Every pin that the simulation saw must carry its activity
set pins 0
set annotated 0
set shown 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        puts "FAIL shift_power: no Liberty cell for [get_full_name $inst]"
        exit 1
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        if {$origin in {saif clock constant}} {
            incr annotated
        } elseif {[incr shown] <= 5} {
            puts "unannotated [get_full_name $pin] ($origin)"
        }
    }
}
puts [format "pins %d annotated %d" $pins $annotated]
if {$annotated < 0.95 * $pins} {
    puts "FAIL shift_power: the activity reaches [format %.1f [expr {100.0 * $annotated / $pins}]] % of the pins, 95 % at least"
    exit 1
}

# ----------------------------------------------------------------------------
#  Power by group
# ----------------------------------------------------------------------------
report_power -format json -digits 6 > $::env(SHIFT_REPORT)
puts "SCRIPT FINISHED"
