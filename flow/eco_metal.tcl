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
                utl::error FLW 146 "net $first exists in the base"
            }
            odb::dbNet_create $block $first
        }
        disconnect {
            set iterm [$block findITerm "$first/$second"]
            if {$iterm eq "NULL"} {
                utl::error FLW 147 "no pin $first/$second in the base"
            }
            $iterm disconnect
        }
        connect {
            set iterm [$block findITerm "$first/$second"]
            set net [$block findNet $third]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                utl::error FLW 148 "cannot connect $first/$second to $third"
            }
            $iterm connect $net
        }
        reroute - group {}
        default {
            utl::error FLW 149 "unknown edit: $edit"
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
utl::info FLW 153 "nets removed, without pins after the edits: [llength $emptied] $emptied"
utl::info FLW 150 "[llength $edits] edits, [llength $reroute_nets] nets to reroute"

# ----------------------------------------------------------------------------
#  Route
# ----------------------------------------------------------------------------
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

# Ends the incremental route opened ahead of the edits and returns the
# number of antenna rounds
proc route_changes {names tag} {
    set block [ord::get_db_block]
    set reports $::reports
    global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
    detailed_route {*}$::route_arguments -output_drc $reports/${tag}_route_drc.rpt
    set markers [marker_count $reports/${tag}_route_drc.rpt]

    set round 0
    set violations [antenna_nets $names]
    while {([llength $violations] > 0 || $markers > 0) && $round < $::route_repair_rounds} {
        incr round
        global_route -start_incremental
        foreach name $violations {
            if {![dict exists $::net_group $name]} {
                utl::error FLW 151 "antenna violation on $name, which belongs to no spare group"
            }
            set group [dict get $::net_group $name]
            set iterm [free_diode $group]
            if {$iterm eq "NULL"} {
                utl::error FLW 152 "antenna violation on $name and no free diode in group $group"
            }
            set diode [$iterm getInst]
            set held [$diode isDoNotTouch]
            $diode setDoNotTouch 0
            $iterm connect [$block findNet $name]
            $diode setDoNotTouch $held
            lappend ::diodes "[$diode getName] $name"
            utl::info FLW 137 "$name takes [$diode getName]"
        }
        reroute $violations
        global_route -end_incremental
        detailed_route {*}$::route_arguments -output_drc $reports/${tag}_route_drc_$round.rpt
        set markers [marker_count $reports/${tag}_route_drc_$round.rpt]
        set violations [antenna_nets $names]
    }
    check_antennas -report_file $reports/${tag}_antennas.rpt
    if {$markers > 0 || [llength $violations] > 0} {
        utl::error FLW 138 "ECO route left $markers markers and antenna violations on [llength $violations] nets: $violations"
    }
    set ::markers $markers
    return $round
}

set route_arguments [list -save_guide_updates -verbose 1]
set diodes {}
set round [route_changes $reroute_nets eco]

# ----------------------------------------------------------------------------
#  Hold at the sign-off parasitics
# ----------------------------------------------------------------------------
# Most registers sit behind clock gates and capture up to 0.4 ns after the
# free tree that the spare flops hang on, so a spare flop can miss hold at a
# gated register. An endpoint fed by the change takes a free spare buffer, or
# two spare inverters, ahead of its pin, wired by metal.
proc extract_corners {odb tag} {
    set cuts {}
    set layer {}
    set handle [open $::tech_lef]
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

    # Extraction drops the router's patches from the database in memory, so
    # it runs in a session of its own on the saved database, as at sign-off.
    set script $::hold_dir/extract_$tag.tcl
    set handle [open $script w]
    puts $handle [list read_db $odb]
    foreach {name ohms} $cuts {
        puts $handle "\[\[ord::get_db_tech\] findLayer $name\] setResistance $ohms"
    }
    puts $handle "define_process_corner -ext_model_index 0 nominal"
    puts $handle [list extract_parasitics -ext_model_file $::rc_rules]
    foreach corner $::corners {
        set factor $::rc_scale($corner)
        puts $handle "adjust_rc -cc_factor $factor -gndc_factor $factor"
        puts $handle [list write_spef $::hold_dir/${tag}_$corner.spef]
    }
    close $handle

    exec [info nameofexecutable] -no_init -exit -log $::eco_dir/logs/extract_$tag.log $script \
        > $::eco_dir/logs/extract_$tag.out 2>@1
    foreach corner $::corners {
        read_spef -corner $corner $::hold_dir/${tag}_$corner.spef
    }
}

proc net_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    return [[$iterm getNet] getName]
}

# Worst hold path of each endpoint under the margin, at either corner.
# find_timing_paths leaves out the path group of set_min_delay and
# set_max_delay, so every endpoint whose own slack is under the margin is
# also searched on its own.
proc hold_ends {margin} {
    set low {}
    foreach pin [sta::endpoints] {
        if {[get_property $pin slack_min] < $margin} {
            lappend low $pin
        }
    }
    set ends {}
    set extra 0
    foreach corner $::corners {
        set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                       -group_path_count 10000 -endpoint_path_count 1]
        set found [lmap end $paths {get_full_name [get_property $end endpoint]}]
        foreach pin $low {
            if {[get_full_name $pin] ni $found} {
                set end [find_timing_paths -path_delay min -scenes $corner -to $pin]
                if {[llength $end] == 1 && [get_property $end slack] < $margin} {
                    lappend paths $end
                    incr extra
                }
            }
        }
        foreach end $paths {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {[dict exists $ends $pin] && [dict get $ends $pin slack] <= $slack} {
                continue
            }
            set nets {}
            foreach point [get_property $end points] {
                if {$point ne "NULL" && [set point_pin [get_property $point pin]] ne "NULL"
                    && ![$point_pin is_top_level_port]} {
                    lappend nets [net_of $point_pin]
                }
            }
            dict set ends $pin [dict create object [get_property $end endpoint] slack $slack corner $corner \
                start [get_full_name [get_property $end startpoint]] nets [lsort -unique $nets]]
        }
    }
    utl::info FLW 155 "[dict size $ends] endpoints under the hold margin, $extra paths outside the search's groups"
    return $ends
}

proc end_slack {pin corner} {
    set end [find_timing_paths -path_delay min -scenes $corner -to $pin]
    return [get_property $end slack]
}

# odb enforces dont_touch on connections, so it is lifted for the one pin
# and set again.
proc rewire {iterm net} {
    set objects [list [$iterm getInst]]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    lappend objects $net
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $objects flag $held {
        $object setDoNotTouch $flag
    }
}

proc free_spares {group kind output} {
    set found {}
    foreach inst [dict get $::spare_members $group] {
        if {[regexp "^spare_${group}_${kind}(_\\d+)?\$" [$inst getName]] && [[$inst findITerm $output] getNet] eq "NULL"} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{first second} {string compare [$first getName] [$second getName]}}} $found]
}

# The nearest group's buffer, else two of its inverters, since the wire to a
# spare and back costs setup. A farther group serves only within
# spare_reach of the pin, which holds the neighbouring groups of the grid.
proc take_spares {x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ranked [lsort -real -index 1 [lmap {group place} $::spare_places {
        list $group [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) / $dbu}]
    }]]
    foreach entry $ranked {
        lassign $entry group distance
        if {$group ne [lindex $ranked 0 0] && $distance > $::spare_reach} {
            break
        }
        set buffers [free_spares $group buf X]
        if {[llength $buffers] > 0 && [[[lindex $buffers 0] getMaster] getName] eq $::hold_buffer} {
            return [list $group [lrange $buffers 0 0] X $distance]
        }
        set inverters [free_spares $group inv Y]
        if {[llength $inverters] >= 2} {
            return [list $group [lrange $inverters 0 1] Y $distance]
        }
    }
    return {}
}

proc add_wires {total names} {
    dict for {key value} [wire_use $names] {
        dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0) + $value}]
    }
    return $total
}

set spare_members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend spare_members $group $inst
    }
}
set spare_places {}
dict for {group members} $spare_members {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    dict set spare_places $group [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

set hold_dir $eco_dir/hold
file mkdir $hold_dir
set hold_buffer sg13g2_buf_2
set hold_rounds 3
set spare_reach 400.0

# The SDC propagates the clocks only when this is set. Read with ideal
# clocks, the stage saw 108 hold misses that sign-off does not.
set ::clock_tree_built 1
read_timing_views
write_db $hold_dir/routed_0.odb
extract_corners $hold_dir/routed_0.odb routed_0
set_timing_context
shift_paths_timed

# The slow corner keeps the grade's setup target, or the patched route's
# own slack where that is already lower.
set setup_target [eco_setup_target]
set setup_before [sta::worst_slack -max -scene slow]
set hold_before {}
foreach corner $corners {
    dict set hold_before $corner [sta::worst_slack -min -scene $corner]
}
set setup_floor [expr {min($setup_target, $setup_before)}]
utl::info FLW 154 [format "before hold repair: setup %.3f ns at slow, hold %.3f ns at fast" \
    $setup_before [dict get $hold_before fast]]

set repairs {}
set hold_nets {}
set hold_net_index 0
set hold_round 0
set hold_antenna_rounds 0
set ends [hold_ends $eco_hold_margin]
while 1 {
    set fed {}
    dict for {pin end} $ends {
        foreach name [dict get $end nets] {
            if {$name in $reroute_nets} {
                dict set fed $pin $end
                break
            }
        }
    }
    if {[dict size $fed] == 0 || $hold_round == $hold_rounds} {
        break
    }
    incr hold_round

    global_route -start_incremental
    set touched {}
    # The worst miss takes the nearest spare
    set order [lsort -real -index 1 [lmap {pin end} $fed {list $pin [dict get $end slack]}]]
    foreach entry $order {
        set pin [lindex $entry 0]
        set end [dict get $fed $pin]
        set iterm [sta::sta_to_db_pin [dict get $end object]]
        set net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        set taken [take_spares $x $y]
        if {$taken eq {}} {
            utl::error FLW 142 [format "%s misses hold by %.3f ns and no free spare buffer or pair of inverters is left in the nearest group or within %.0f um" \
                $pin [dict get $end slack] $spare_reach]
        }
        lassign $taken group spares output distance

        # Each spare's input leaves its tie-low net for the endpoint's net,
        # and the last spare drives the endpoint.
        lappend touched [$net getName]
        if {![dict exists $net_group [$net getName]]} {
            dict set net_group [$net getName] $group
        }
        set source $net
        foreach spare $spares {
            set input [$spare findITerm A]
            if {[$input getNet] ne "NULL"} {
                lappend touched [[$input getNet] getName]
            }
            rewire $input $source
            incr hold_net_index
            set source [odb::dbNet_create $block eco_hold_net_$hold_net_index]
            rewire [$spare findITerm $output] $source
            lappend touched [$source getName]
            dict set net_group [$source getName] $group
        }
        rewire $iterm $source
        set names [lmap spare $spares {$spare getName}]
        lappend repairs [list $pin [dict get $end corner] [dict get $end slack] $names [dict get $end start] [dict get $end object] $distance]
        utl::info FLW 143 [format "%s: %.3f ns at %s, %.0f um from group %s, takes %s" \
            $pin [dict get $end slack] [dict get $end corner] $distance $group [join $names " and "]]
    }
    set touched [lsort -unique $touched]
    set fresh {}
    foreach name $touched {
        if {$name ni $reroute_nets} {
            lappend fresh $name
        }
    }
    set wires_before [add_wires $wires_before $fresh]
    reroute $touched
    incr hold_antenna_rounds [route_changes $touched eco_hold_$hold_round]
    foreach name $touched {
        if {$name ni $reroute_nets} {
            lappend reroute_nets $name
        }
        if {$name ni $hold_nets} {
            lappend hold_nets $name
        }
    }

    write_db $hold_dir/routed_$hold_round.odb
    extract_corners $hold_dir/routed_$hold_round.odb routed_$hold_round
    set ends [hold_ends $eco_hold_margin]
}

set setup_after [sta::worst_slack -max -scene slow]
set hold_after {}
foreach corner $corners {
    dict set hold_after $corner [sta::worst_slack -min -scene $corner]
}

set handle [open $reports/eco_hold.rpt w]
puts $handle [format "%-24s %.3f" "hold margin (ns)" $eco_hold_margin]
puts $handle [format "%-24s %d" "hold rounds" $hold_round]
puts $handle [format "%-24s %d" "antenna rounds" $hold_antenna_rounds]
puts $handle [format "%-24s %d" "hold repairs" [llength $repairs]]
puts $handle ""
puts $handle [format "%-26s %10s %10s" "worst slack (ns)" "before" "after"]
puts $handle [format "%-26s %+10.3f %+10.3f" "setup slow" $setup_before $setup_after]
foreach corner $corners {
    puts $handle [format "%-26s %+10.3f %+10.3f" "hold $corner" [dict get $hold_before $corner] [dict get $hold_after $corner]]
}
puts $handle ""
puts $handle [format "%-48s %-6s %9s %9s %9s  %s" "endpoint" "corner" "before" "after" "group_um" "spares"]
foreach repair $repairs {
    lassign $repair pin corner before spares start object distance
    puts $handle [format "%-48s %-6s %+9.3f %+9.3f %9.0f  %s" $pin $corner $before [end_slack $object $corner] $distance [join $spares ,]]
}
puts $handle ""
foreach repair $repairs {
    puts $handle "path [lindex $repair 4] to [lindex $repair 0]"
}
foreach name $hold_nets {
    puts $handle "net $name"
}
close $handle

set missed [dict filter $ends script {pin end} {expr {[dict get $end slack] < 0}}]
if {[dict size $missed] > 0} {
    set pin [lindex [dict keys $missed] 0]
    utl::error FLW 144 [format "hold still fails at %d endpoints after %d rounds, %s by %.3f ns" \
        [dict size $missed] $hold_round $pin [dict get $missed $pin slack]]
}
dict for {corner slack} $hold_after {
    if {$slack < 0} {
        utl::error FLW 156 [format "hold at %s is %.3f ns after %d rounds, at an endpoint that the search did not list" \
            $corner $slack $hold_round]
    }
}
if {$setup_after < $setup_floor} {
    utl::error FLW 145 [format "setup at slow is %.3f ns after hold repair, under %.3f ns" $setup_after $setup_floor]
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
