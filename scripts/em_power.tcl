# ============================================================================
#  em_power.tcl        Workload power of the routed tile at one corner
# ============================================================================

set corner $::env(EM_CORNER)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

array set suffix {
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
    slow slow_1p08V_125C
}
array set cell_suffix {
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
    slow slow_1p08V_125C
}

read_db $::env(EM_DB)

# ----------------------------------------------------------------------------
#  Views of the corner
# ----------------------------------------------------------------------------
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix($corner).lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [lsearch $macros $master] < 0} {
        lappend macros $master
    }
}

# The memories' read data has a rising_edge arc from the clock, which leaves
# the flops behind them without the workload's activity on their D pins. A
# copy with a combinational arc is read instead, and the typical power then
# equals the sign-off's.
foreach master [lsort $macros] {
    set source [open $sram_dir/lib/${master}_$suffix($corner).lib]
    set text [read $source]
    close $source
    set copy $::env(EM_WORK)/${master}_$suffix($corner).lib
    set sink [open $copy w]
    puts -nonewline $sink [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;}]
    close $sink
    read_liberty $copy
}

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(EM_SPEF)] 1]
read_spef $::env(EM_SPEF)
sta::set_path_divider /

# ----------------------------------------------------------------------------
#  Loads and workload activity
# ----------------------------------------------------------------------------
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(EM_PORTS)

# The activity file keeps its rates in the namespace of the sign-off's scripts
namespace eval ::so {}
source $::env(EM_ACTIVITY)

# Every pin must carry the workload's activity, as in the sign-off's power
set pins 0
set left 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        puts "FAIL em_power: no Liberty cell for [get_full_name $inst]"
        exit 1
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            if {[incr left] <= 5} { puts "unannotated [get_full_name $pin]" }
        }
    }
}

# ----------------------------------------------------------------------------
#  Totals
# ----------------------------------------------------------------------------
set total [sta::design_power [sta::cmd_scene]]
puts [format "corner %s pins %d unannotated %d" $corner $pins $left]
puts [format "power_mw %.4f internal_mw %.4f switching_mw %.4f leakage_mw %.4f" \
    [expr {[lindex $total 3] * 1e3}] [expr {[lindex $total 0] * 1e3}] \
    [expr {[lindex $total 1] * 1e3}] [expr {[lindex $total 2] * 1e3}]]
