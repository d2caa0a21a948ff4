# ============================================================================
#  fill_timing.tcl     One mode and corner of the tile, with or without fill
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

set mode    $::env(FILL_MODE)
set corner  $::env(FILL_CORNER)
set variant $::env(FILL_VARIANT)
set output  $::env(FILL_OUTPUT)
set paths   200

# ----------------------------------------------------------------------------
#  Views, parasitics and constraints
# ----------------------------------------------------------------------------
# One corner in the session, constraints read from the project's root and
# clocks propagated, as the sign-off times each mode and corner.
foreach lib $corner_libs($corner) {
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

# The arrivals that the constraints asked for leave reduced nets behind, so
# the parasitics are read once more.
read_spef $::env(FILL_SPEF)

set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold  [expr {1e9 * [sta::worst_slack_cmd min]}]
set handle [open $output.slack w]
puts $handle [format "%-6s %-5s %-7s setup %+.4f hold %+.4f slew %d capacitance %d" $mode $corner $variant $setup $hold \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $handle

set handle [open $output.nets w]
puts $handle "session $mode $corner $variant [file tail $::env(FILL_DB)] [file tail $::env(FILL_SPEF)] [file tail $::env(FILL_SDC)]"

# Mean and latest clock arrival at the registers, as the chip balances its
# tree to them
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    set latest 0.0
    dict for {pin times} $pins {
        dict for {scene time} $times {
            set latest [expr {max($latest, $time)}]
        }
    }
    puts $handle [format "latency %s %.4f %.4f" $name [mean_clock_arrival $clock] [sta::time_sta_ui $latest]]
}

# ----------------------------------------------------------------------------
#  Nets to measure
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $handle "clock_net [$net getName]"
    }
}

# Nets of the worst paths of each kind, over all path groups
foreach {side kind} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count $paths -endpoint_path_count 1]
    set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    foreach entry [lrange $ranked 0 [expr {$paths - 1}]] {
        set nets {}
        foreach point [get_property [lindex $entry 1] points] {
            if {$point eq "NULL" || [set pin [get_property $point pin]] eq "NULL"} {
                continue
            }
            if {[$pin is_top_level_port]} {
                dict set nets [[[$block findBTerm [get_full_name $pin]] getNet] getName] 1
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 1} {
                dict set nets [get_full_name $net] 1
            }
        }
        puts $handle "path_net $kind [format %.4f [lindex $entry 0]] [dict keys $nets]"
    }
}

# Nets of every setup path under FILL_GUARD_SLACK, up to 50 an endpoint,
# for fill exclusion around them
set guarding [expr {[info exists ::env(FILL_GUARD_SLACK)] && $::env(FILL_GUARD_SLACK) ne ""}]
set guarded {}
if {$guarding} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 50 \
        -slack_max $::env(FILL_GUARD_SLACK)]
    foreach end $ends {
        foreach point [get_property $end points] {
            if {$point eq "NULL" || [set pin [get_property $point pin]] eq "NULL" || [$pin is_top_level_port]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 1} {
                dict set guarded [get_full_name $net] 1
            }
        }
    }
    set path_nets [dict size $guarded]
}

# Driver pins at half their slew or capacitance limit or more. Fill adds up
# to a quarter to such a net's capacitance, so a net at FILL_GUARD_LIMIT of
# a limit or more is guarded as well.
set limit_guarded 0
foreach check {max_slew max_capacitance} {
    tee -variable text -quiet [list report_check_types -$check -max_count 1000000 -no_line_splits -digits 6]
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-\d.e]+)\s+([-\d.e]+)\s+([-\d.e]+)} $line -> pin limit value slack]} {
            continue
        }
        incr listed
        if {$limit > 0 && $value >= 0.5 * $limit} {
            set port [$block findBTerm $pin]
            if {$port ne "NULL"} {
                set net [[$port getNet] getName]
            } else {
                set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            }
            puts $handle "limit_net $check [format %.3f [expr {$value / $limit}]] $net $pin"
            if {$guarding && $port eq "NULL" && $value >= $::env(FILL_GUARD_LIMIT) * $limit &&
                    ![dict exists $guarded $net]} {
                dict set guarded $net 1
                incr limit_guarded
            }
        }
    }
    puts $handle "limit_pins $check $listed"
}

if {$guarding} {
    set guard [open $output.guard w]
    puts $guard [join [dict keys $guarded] \n]
    close $guard
    puts $handle "guard_paths [llength $ends] nets $path_nets limit_nets $limit_guarded"
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 4 > ${output}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 4 > ${output}_hold.rpt

puts $handle "end"
close $handle
