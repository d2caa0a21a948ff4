# ============================================================================
#  eco_metal.tcl       Metal-only ECO on the spare cells of a routed base
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports $eco_dir/logs

read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Procedures
# ----------------------------------------------------------------------------
proc placement {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

# Wire length in microns and via count of each layer
proc wire_use {names} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set use {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set last {}
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last {}
            } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [[$decoder getLayer] getName]
                if {$last ne {}} {
                    set length [expr {double(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $dbu}]
                    set key "$layer um"
                    dict set use $key [expr {([dict exists $use $key] ? [dict get $use $key] : 0) + $length}]
                }
                set last $point
            } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                dict incr use "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName] vias"
                set last [lrange [$decoder getPoint] 0 1]
            }
        }
    }
    return $use
}

proc marker_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set count 0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $handle
    return $count
}

proc reroute {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# ----------------------------------------------------------------------------
#  Edits from the patch
# ----------------------------------------------------------------------------
set placed_before [placement]
set reroute_nets {}
set net_group {}
set handle [open $::env(ECO_EDITS)]
set edits [split [string trim [read $handle]] \n]
close $handle

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

foreach edit $edits {
    set fields [split $edit \t]
    switch -- [lindex $fields 0] {
        reroute {
            lappend reroute_nets [lindex $fields 1]
        }
        group {
            dict set net_group [lindex $fields 1] [lindex $fields 2]
        }
    }
}
set wires_before [wire_use $reroute_nets]

# The spare gates carry dont_touch, which odb enforces on connections. It
# is lifted for the edits and set again on the same cells and nets.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_insts $inst
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
    }
}

foreach edit $edits {
    lassign [split $edit \t] action first second third
    switch -- $action {
        net {
            if {[$block findNet $first] ne "NULL"} {
                utl::error FLW 130 "net $first exists in the base"
            }
            odb::dbNet_create $block $first
        }
        disconnect {
            set iterm [$block findITerm "$first/$second"]
            if {$iterm eq "NULL"} {
                utl::error FLW 131 "no pin $first/$second in the base"
            }
            $iterm disconnect
        }
        connect {
            set iterm [$block findITerm "$first/$second"]
            set net [$block findNet $third]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                utl::error FLW 132 "cannot connect $first/$second to $third"
            }
            $iterm connect $net
        }
        reroute - group {}
        default {
            utl::error FLW 133 "unknown edit: $edit"
        }
    }
}
foreach inst $held_insts {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
reroute $reroute_nets

# A net that the change leaves without pins goes
set emptied {}
foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        lappend emptied $name
    }
}
set kept {}
foreach name $reroute_nets {
    if {$name ni $emptied} {
        lappend kept $name
    }
}
set reroute_nets $kept
utl::info FLW 140 "nets removed, without pins after the edits: [llength $emptied] $emptied"
utl::info FLW 134 "[llength $edits] edits, [llength $reroute_nets] nets to reroute"

# ----------------------------------------------------------------------------
#  Route
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set route_arguments [list -save_guide_updates -verbose 1]
detailed_route {*}$route_arguments -output_drc $reports/eco_route_drc.rpt
set markers [marker_count $reports/eco_route_drc.rpt]

# An ECO net that breaks an antenna rule takes a free diode of its spare
# group, connected by metal, and is routed again.
proc antenna_nets {names} {
    set found {}
    foreach name $names {
        if {[check_antennas -net $name] > 0} {
            lappend found $name
        }
    }
    return $found
}

proc free_diode {group} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "spare_${group}_diode_*" [$inst getName]]} {
            set iterm [$inst findITerm A]
            if {[$iterm getNet] eq "NULL"} {
                return $iterm
            }
        }
    }
    return NULL
}

set diodes {}
set round 0
set violations [antenna_nets $reroute_nets]
while {([llength $violations] > 0 || $markers > 0) && $round < $route_repair_rounds} {
    incr round
    global_route -start_incremental
    foreach name $violations {
        if {![dict exists $net_group $name]} {
            utl::error FLW 135 "antenna violation on $name, which belongs to no spare group"
        }
        set group [dict get $net_group $name]
        set iterm [free_diode $group]
        if {$iterm eq "NULL"} {
            utl::error FLW 136 "antenna violation on $name and no free diode in group $group"
        }
        set diode [$iterm getInst]
        set held [$diode isDoNotTouch]
        $diode setDoNotTouch 0
        $iterm connect [$block findNet $name]
        $diode setDoNotTouch $held
        lappend diodes "[[$iterm getInst] getName] $name"
        utl::info FLW 137 "$name takes [[$iterm getInst] getName]"
    }
    reroute $violations
    global_route -end_incremental
    detailed_route {*}$route_arguments -output_drc $reports/eco_route_drc_$round.rpt
    set markers [marker_count $reports/eco_route_drc_$round.rpt]
    set violations [antenna_nets $reroute_nets]
}
check_antennas -report_file $reports/eco_antennas.rpt
if {$markers > 0 || [llength $violations] > 0} {
    utl::error FLW 138 "ECO route left $markers markers and antenna violations on [llength $violations] nets: $violations"
}

# ----------------------------------------------------------------------------
#  No cell added, moved or removed
# ----------------------------------------------------------------------------
set placed_after [placement]
set differences {}
dict for {name state} $placed_before {
    if {![dict exists $placed_after $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $placed_after $name] ne $state} {
        lappend differences "$name changed from $state to [dict get $placed_after $name]"
    }
}
dict for {name state} $placed_after {
    if {![dict exists $placed_before $name]} {
        lappend differences "$name added"
    }
}
if {[llength $differences] > 0} {
    utl::error FLW 139 "[llength $differences] cells differ from the base: [lrange $differences 0 4]"
}
connect_supply
check_grid

# ----------------------------------------------------------------------------
#  Database, DEF and netlists
# ----------------------------------------------------------------------------
set final $eco_dir/final
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells $filler_cells $final.v
write_verilog -include_pwr_gnd ${final}_pg.v

# ----------------------------------------------------------------------------
#  Route report
# ----------------------------------------------------------------------------
set wires_after [wire_use $reroute_nets]
set handle [open $reports/eco_route.rpt w]
puts $handle [format "%-24s %d" "router markers" $markers]
puts $handle [format "%-24s %d" "antenna rounds" $round]
puts $handle [format "%-24s %d" "rerouted nets" [llength $reroute_nets]]
puts $handle [format "%-24s %d" "diodes connected" [llength $diodes]]
foreach diode $diodes {
    puts $handle "diode $diode"
}
puts $handle ""
puts $handle [format "%-22s %12s %12s" "layer" "before" "after"]
foreach key [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    set old [expr {[dict exists $wires_before $key] ? [dict get $wires_before $key] : 0}]
    set new [expr {[dict exists $wires_after $key] ? [dict get $wires_after $key] : 0}]
    puts $handle [format "%-22s %12.2f %12.2f" $key $old $new]
}
puts $handle ""
foreach name $reroute_nets {
    puts $handle "net $name"
}
close $handle
