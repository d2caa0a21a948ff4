# ============================================================================
#  em_signal_nets.tcl  Load, edge rate and drivers of the busiest nets
# ============================================================================

set corner $::env(EM_CORNER)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set busiest $::env(EM_BUSIEST)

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
    if {[[$inst getMaster] isBlock] && [lsearch $macros [[$inst getMaster] getName]] < 0} {
        lappend macros [[$inst getMaster] getName]
    }
}
foreach master [lsort $macros] {
    read_liberty $sram_dir/lib/${master}_$suffix($corner).lib
}

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(EM_SPEF)] 1]
read_spef $::env(EM_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(EM_SDC)

# The rates are read from the workload's table itself, since the clocks of
# the SDC would override them on the clock pins
namespace eval ::so {}
source $::env(EM_ACTIVITY)

proc rate_of {pin} {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
        return -1
    }
    return [lindex $::so::activity($key) 0]
}

# ----------------------------------------------------------------------------
#  Nets and their drivers
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    if {[lsearch -exact $clock_nets $name] < 0} {
        lappend clock_nets $name
    }
}

set signals {}
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" || [lsearch -exact $clock_nets [$net getName]] >= 0} continue
    set driver [lindex [sta::net_driver_pins [get_nets [$net getName]]] 0]
    if {$driver eq ""} continue
    lappend signals [list [rate_of $driver] [$net getName]]
}
set signals [lrange [lsort -real -decreasing -index 0 $signals] 0 [expr {$busiest - 1}]]

set out [open $::env(EM_NETS) w]
puts $out "kind\tnet\tdriver\tcell\trate_per_s\tpin_pf\twire_pf\tslew_ns\tvolts"
set volts [expr {$corner eq "fast" ? 1.32 : ($corner eq "slow" ? 1.08 : 1.2)}]
proc write_net {out kind name} {
    global scene volts
    set net [get_nets $name]
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
        puts "FAIL em_signal: net $name has [llength $drivers] drivers"
        exit 1
    }
    set driver [lindex $drivers 0]
    set rate [rate_of $driver]
    if {$rate < 0} {
        puts "FAIL em_signal: no workload activity for [get_full_name $driver]"
        exit 1
    }
    set cell port
    if {![$driver is_top_level_port]} {
        set cell [get_property [$driver instance] ref_name]
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.6g\t%.6f\t%.6f\t%.5f\t%.2f" $kind $name [get_full_name $driver] $cell $rate \
        [expr {[$net pin_capacitance $scene max] * 1e12}] [expr {[$net wire_capacitance $scene max] * 1e12}] \
        [get_property $driver slew_max] $volts]
}
foreach name [lsort $clock_nets] {
    write_net $out clock $name
}
foreach item $signals {
    write_net $out signal [lindex $item 1]
}
close $out
puts "[llength $clock_nets] clock nets and [llength $signals] signal nets written to $::env(EM_NETS)"
