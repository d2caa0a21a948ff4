# ============================================================================
#  route_load_ratio.tcl  Extracted against global-route loads per net
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set source  $::env(RATIO_SOURCE)
set reports $::env(PNR_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
#  Parasitics of one source
# ----------------------------------------------------------------------------
# The global route is run again on its own stage's database, since the
# routes themselves are not kept in it. The extracted side is the ECO
# stage's maximum RC, which matches the sign-off's.
if {$source eq "global"} {
    load_stage $::env(PNR_DIR)/8_route_global.odb
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
} else {
    load_stage $::env(PNR_DIR)/10_eco.odb
    foreach corner $corners {
        read_spef -corner $corner $::env(PNR_DIR)/10_eco_$corner.spef
    }
}
shift_paths_timed

# ----------------------------------------------------------------------------
#  Load, slew and limits of every signal net at the slow corner
# ----------------------------------------------------------------------------
proc check_limit {check net} {
    tee -variable text -quiet [list report_check_types $check -net $net -scenes slow -digits 4]
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+} $line -> limit value]} {
            return $limit
        }
    }
    return 0
}

set scene [sta::find_scene slow]
set cap_limits {}
set handle [open $reports/route_load_$source.txt w]
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} {
        continue
    }
    set port [get_property [get_cells -of_objects $drivers] ref_name]/[get_property $drivers lib_pin_name]
    if {![dict exists $cap_limits $port]} {
        dict set cap_limits $port [check_limit -max_capacitance $net]
    }
    set slew 0.0
    foreach load $loads {
        set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    # Slew limits are looked up only where they can bind, to save time
    set slew_limit 0
    if {$source ne "global" && $slew > 0.25} {
        set slew_limit [check_limit -max_slew $net]
    }
    puts $handle [format "%s %.5f %.4f %.4f %.4f" [get_full_name $net] \
        [expr {1e12 * [$net capacitance $scene max]}] [dict get $cap_limits $port] $slew $slew_limit]
}
close $handle

if {$source eq "global"} {
    exit
}

# ----------------------------------------------------------------------------
#  Ratios on the nets near their limits
# ----------------------------------------------------------------------------
proc read_figures {file} {
    set figures {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 5} {
            dict set figures [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $handle
    return $figures
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

set global    [read_figures $reports/route_load_global.txt]
set extracted [read_figures $reports/route_load_extracted.txt]

# Share of the cap limit under the sign-off parasitics, for every net
# that both sources know
set shares {}
dict for {net values} $extracted {
    lassign $values cap limit
    if {[dict exists $global $net] && $limit > 0 && [lindex [dict get $global $net] 0] > 0} {
        lappend shares [list $net [expr {$cap / $limit}]]
    }
}
set shares [lsort -real -decreasing -index 1 $shares]
set top_count [expr {int(ceil(0.01 * [llength $shares]))}]

set half_nets {}
set half_global_nets {}
foreach entry $shares {
    lassign $entry net share
    if {$share >= 0.5} {
        lappend half_nets $net
    }
    lassign [dict get $global $net] global_cap limit
    if {$global_cap >= 0.5 * $limit} {
        lappend half_global_nets $net
    }
}
set selections [list \
    "top 1% by load/limit"   [lmap entry [lrange $shares 0 $top_count-1] {lindex $entry 0}] \
    "above 50% of cap limit" $half_nets \
    "same at global route"   $half_global_nets]

set slew_nets {}
dict for {net values} $extracted {
    lassign $values cap limit slew slew_limit
    if {$slew_limit > 0 && $slew >= 0.5 * $slew_limit && [dict exists $global $net]} {
        lappend slew_nets $net
    }
}
lappend selections "above 50% of slew limit" $slew_nets

set report [open $reports/route_load_ratio.rpt w]
puts $report "Extracted (maximum RC) over global-route estimate, slow corner"
puts $report [format "%d nets compared\n" [llength $shares]]
# The margin that would cover the 99th percentile is 1 - 1 / ratio
puts $report [format "%-26s %6s  %-5s %7s %7s %7s %7s %7s" selection nets ratio median 95th 99th max margin]
foreach {title nets} $selections {
    set cap_ratios {}
    set slew_ratios {}
    foreach net $nets {
        lassign [dict get $global $net] global_cap - global_slew
        lassign [dict get $extracted $net] cap - slew
        lappend cap_ratios [expr {$cap / $global_cap}]
        if {$global_slew > 0} {
            lappend slew_ratios [expr {$slew / $global_slew}]
        }
    }
    foreach {kind ratios} [list load $cap_ratios slew $slew_ratios] {
        if {[llength $ratios] == 0} {
            continue
        }
        set top [percentile $ratios 0.99]
        puts $report [format "%-26s %6d  %-5s %7.3f %7.3f %7.3f %7.3f %6.0f%%" $title [llength $nets] $kind \
            [percentile $ratios 0.5] [percentile $ratios 0.95] $top [percentile $ratios 1.0] \
            [expr {100.0 * max(0.0, 1.0 - 1.0 / $top)}]]
    }
}

# The nets with the highest ratios among those near a limit
puts $report "\nHighest load ratios above 50% of the cap limit"
set ranked {}
foreach net $half_nets {
    lappend ranked [list $net [expr {[lindex [dict get $extracted $net] 0] / [lindex [dict get $global $net] 0]}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
    lassign $entry net ratio
    lassign [dict get $extracted $net] cap limit
    puts $report [format "  %-40s %6.3f  %.4f of %.4f pF" $net $ratio $cap $limit]
}
close $report
