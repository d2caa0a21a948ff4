# ============================================================================
#  rc_nets.tcl         Load and wire delay of every net, one source
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set source  $::env(RC_SOURCE)
set output  $::env(RC_OUTPUT)
if {[info exists ::env(RC_TABLE)]} {
    set rc_table $::env(RC_TABLE)
}

# ----------------------------------------------------------------------------
#  Database and parasitics
# ----------------------------------------------------------------------------
# The estimates are taken on the global-route stage's database, with the
# global route run again since its routes are not kept. The extracted side
# is the ECO stage's, at sign-off parasitics.
if {$source eq "extracted"} {
    load_stage $::env(PNR_DIR)/10_eco.odb
    foreach corner $corners {
        read_spef -corner $corner $::env(PNR_DIR)/10_eco_$corner.spef
    }
} elseif {$source in {global placement}} {
    load_stage $::env(PNR_DIR)/8_route_global.odb
    if {$source eq "global"} {
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route
    }
} else {
    utl::error FLW 175 "unknown source $source"
}
shift_paths_timed

# ----------------------------------------------------------------------------
#  Nets with one driver and a load
# ----------------------------------------------------------------------------
set nets {}
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} {
        continue
    }
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    set kind [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    lappend nets [list $net $drivers $loads $kind]
}

proc scene_of {corner} {
    return [sta::find_scene $corner]
}

# Wire length of every net in microns, read at one pF per micron
proc wire_caps {} {
    set caps {}
    set scene [scene_of slow]
    foreach entry $::nets {
        set net [lindex $entry 0]
        lappend caps [format %.6g [expr {1e12 * [$net wire_capacitance $scene max]}]]
    }
    return $caps
}

proc check_limit {check net} {
    tee -variable text -quiet [list report_check_types $check -net $net -scenes slow -digits 4]
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+} $line -> limit value]} {
            return $limit
        }
    }
    return 0
}

proc estimate {} {
    if {$::source eq "global"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
#  Unit probes
# ----------------------------------------------------------------------------
# With one pF per micron on a single layer and nothing elsewhere, the wire
# capacitance of a net reads its length on that layer. The placement
# estimate is probed the same way for its horizontal and vertical lengths.
set probes {}
set probe_names {}
if {$source ne "extracted" && [info exists ::env(RC_PROBE)]} {
    set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    if {$source eq "global"} {
        # A layer value of exactly zero falls back to the layer's default,
        # so the other layers get a negligible one instead.
        foreach probe $routing_layers {
            foreach corner $corners {
                foreach layer $routing_layers {
                    set_layer_rc -layer $layer -corner $corner -resistance 1e-9 \
                        -capacitance [expr {$layer eq $probe ? 1.0 : 1e-9}]
                }
            }
            estimate
            lappend probe_names len_$probe
            lappend probes [wire_caps]
        }
    } else {
        foreach {probe horizontal vertical} {h 1.0 1e-9 v 1e-9 1.0} {
            foreach corner $corners {
                foreach kind {-signal -clock} {
                    set_wire_rc $kind -corner $corner -h_resistance 1e-9 -v_resistance 1e-9 \
                        -h_capacitance $horizontal -v_capacitance $vertical
                }
            }
            estimate
            lappend probe_names len_$probe
            lappend probes [wire_caps]
        }
    }
    source $rc_table
}

# ----------------------------------------------------------------------------
#  Figures at the table in force
# ----------------------------------------------------------------------------
if {$source ne "extracted"} {
    estimate
}

set handle [open $output w]
puts $handle "# net kind loads pin_slow pin_fast wire_slow wire_fast delay_slow delay_fast slew_slow cap_limit $probe_names"
set cap_limits {}
set index 0
foreach entry $nets {
    lassign $entry net driver loads kind
    set line [list [get_full_name $net] $kind [llength $loads]]
    foreach corner $corners {
        lappend line [format %.6g [expr {1e15 * [$net pin_capacitance [scene_of $corner] max]}]]
    }
    foreach corner $corners {
        lappend line [format %.6g [expr {1e15 * [$net wire_capacitance [scene_of $corner] max]}]]
    }

    # Wire delay to the farthest load, in ps: the late delay is the slow
    # corner's, the early delay the fast corner's
    set slow 0.0
    set fast 0.0
    foreach load $loads {
        foreach edge [get_timing_edges -from $driver -to $load] {
            set slow [expr {max($slow, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
            set fast [expr {max($fast, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
        }
    }
    lappend line [format %.6g [expr {1e3 * $slow}]] [format %.6g [expr {1e3 * $fast}]]

    set slew 0.0
    foreach load $loads {
        set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    lappend line [format %.6g [expr {1e3 * $slew}]]

    # Limits are looked up once for each driving cell pin
    set port [get_property [get_cells -of_objects $driver] ref_name]/[get_property $driver lib_pin_name]
    if {![dict exists $cap_limits $port]} {
        dict set cap_limits $port [check_limit -max_capacitance $net]
    }
    lappend line [format %.6g [expr {1e3 * [dict get $cap_limits $port]}]]

    foreach probe $probes {
        lappend line [lindex $probe $index]
    }
    puts $handle [join $line " "]
    incr index
}
close $handle
