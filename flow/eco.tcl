# ============================================================================
#  eco.tcl             Repair at sign-off parasitics after routing
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_db $::env(PNR_DIR)/9_route_detail.odb
read_timing_views
source $rc_table

# Placement estimates stand in for the nets that repair makes. The
# extracted parasitics are read over them for every other net.
estimate_parasitics -placement

set reports $::env(PNR_DIR)/reports
set started [clock seconds]

# ----------------------------------------------------------------------------
#  Procedures
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own on the saved database, as at sign-off. The
# rules are nominal, the vias take the technology LEF's resistance, whatever
# table the database was routed with, and capacitance is scaled for each RC
# corner.
proc extract_corners {odb} {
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

    set script $::env(PNR_DIR)/logs/10_eco_extract.tcl
    set handle [open $script w]
    puts $handle [list read_db $odb]
    foreach {name ohms} $cuts {
        puts $handle "\[\[ord::get_db_tech\] findLayer $name\] setResistance $ohms"
    }
    puts $handle "define_process_corner -ext_model_index 0 nominal"
    puts $handle [list extract_parasitics -ext_model_file $::rc_rules]
    # adjust_rc scales the extracted values, not the last adjusted ones, so
    # each corner takes its own factor as it stands.
    foreach corner $::corners {
        set factor $::rc_scale($corner)
        puts $handle "adjust_rc -cc_factor $factor -gndc_factor $factor"
        puts $handle [list write_spef $::env(PNR_DIR)/10_eco_$corner.spef]
    }
    close $handle

    exec [info nameofexecutable] -no_init -exit -log $::env(PNR_DIR)/logs/10_eco_extract.log $script \
        > $::env(PNR_DIR)/logs/10_eco_extract.out 2>@1
    foreach corner $::corners {
        read_spef -corner $corner $::env(PNR_DIR)/10_eco_$corner.spef
    }
}

proc violators {command} {
    tee -variable text -quiet $command
    set found {}
    foreach line [split $text \n] {
        if {[string match "*(VIOLATED)" [string trim $line]]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# Antenna diodes count towards the Liberty fanout limit in the flow but not
# at sign-off, so a driver that is over the limit only by its diodes is no
# violation here.
proc fanout_violators {corner} {
    set found {}
    foreach line [violators [list report_check_types -max_fanout -violators -scenes $corner]] {
        regexp {^(\S+)\s+(\d+)} $line -> name limit
        set driver [get_pins -quiet $name]
        if {[llength $driver] == 0} {
            set driver [get_ports $name]
        }
        set net [get_nets -of_objects $driver]
        set loads 0
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            if {[get_property [get_cells -of_objects $load] ref_name] ne $::antenna_diode} {
                incr loads
            }
        }
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
        if {$loads > $limit} {
            lappend found $name
        } else {
            dict set ::diode_fanout_nets [get_full_name $net] 1
        }
    }
    return $found
}

# The chip's fill raises the slew at a memory input by up to 32.3% (largest
# of the 1,168 nets into memory inputs, run 18 filled without a guard, slow
# corner), so the ECO holds those pins to their limit over 1.33.
set eco_macro_slew_margin 33

# Memory inputs over their slew limit less the fill margin
proc macro_slew_pins {corner} {
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $name ni $::macro_clock_pins} {
                dict set inputs "[$inst getName]/$name" 1
            }
        }
    }
    tee -variable text -quiet [list report_check_types -max_slew -scenes $corner -max_count 1000000 -no_line_splits -digits 4]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s} $line -> pin limit slew] && [dict exists $inputs $pin]
                && $slew > $limit / (1.0 + $::eco_macro_slew_margin / 100.0)} {
            lappend found $pin
        }
    }
    return $found
}

proc timing_figures {} {
    set figures {}
    foreach corner $::corners {
        dict set figures $corner setup_wns [sta::worst_slack -max -scene $corner]
        dict set figures $corner setup_tns [sta::total_negative_slack -max -scene $corner]
        dict set figures $corner setup_count \
            [llength [violators [list report_check_types -max_delay -violators -scenes $corner -format end]]]
        dict set figures $corner hold_wns [sta::worst_slack -min -scene $corner]
        dict set figures $corner hold_count \
            [llength [violators [list report_check_types -min_delay -violators -scenes $corner -format end]]]
        dict set figures $corner slew \
            [llength [violators [list report_check_types -max_slew -violators -scenes $corner]]]
        dict set figures $corner macro_slew [llength [macro_slew_pins $corner]]
        dict set figures $corner capacitance \
            [llength [violators [list report_check_types -max_capacitance -violators -scenes $corner]]]
        dict set figures $corner fanout [llength [fanout_violators $corner]]
    }
    return $figures
}

proc count_of {figures classes} {
    set total 0
    foreach corner $::corners {
        foreach class $classes {
            incr total [dict get $figures $corner $class]
        }
    }
    return $total
}

set classes {
    setup_wns   "setup WNS (ns)"
    setup_tns   "setup TNS (ns)"
    setup_count "setup endpoints"
    hold_wns    "hold WNS (ns)"
    hold_count  "hold endpoints"
    slew        "slew pins"
    macro_slew  "memory slew pins"
    capacitance "capacitance pins"
    fanout      "fanout pins"
}

proc table_text {figures_list} {
    set header [format "%-18s %-6s" class corner]
    foreach {title figures} $figures_list {
        append header [format " %10s" $title]
    }
    set lines [list $header]
    foreach {class title} $::classes {
        foreach corner $::corners {
            set line [format "%-18s %-6s" $title $corner]
            foreach {heading figures} $figures_list {
                set value [dict get $figures $corner $class]
                if {[string match *_wns $class] || [string match *_tns $class]} {
                    set value [format %+.3f $value]
                }
                append line [format " %10s" $value]
            }
            lappend lines $line
        }
    }
    return [join $lines \n]
}

# The table and the grade that it was timed at go ahead of the usual
# stage report
proc finish_stage {table} {
    stage_reports 10_eco extracted
    set file $::env(PNR_DIR)/reports/10_eco.rpt
    set handle [open $file]
    set text [read $handle]
    close $handle
    set handle [open $file w]
    puts $handle "$table\n"
    puts $handle [format "%-24s %s" "speed grade" $::speed_grade]
    puts $handle [format "%-24s %.3f\n" "setup target (ns)" $::eco_setup_target]
    puts -nonewline $handle $text
    close $handle
    utl::info FLW 161 "ECO took [expr {[clock seconds] - $::started}] s"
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

# Next drive strength of the same cell, or nothing at the largest
proc larger_cell {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> stem size]} {
        return {}
    }
    set best {}
    foreach cell [get_lib_cells -quiet */${stem}_*] {
        set name [get_name $cell]
        if {[regexp {^(.*)_(\d+)$} $name -> other_stem other] && $other_stem eq $stem && $other > $size
            && $name ni $::dont_use_cells && ($best eq {} || $other < [lindex $best 1])} {
            set best [list $name $other]
        }
    }
    return [lindex $best 0]
}

proc placement {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc connections {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set state [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
    }
    return $state
}

# ----------------------------------------------------------------------------
#  Sign-off parasitics and violations before repair
# ----------------------------------------------------------------------------
extract_corners $::env(PNR_DIR)/9_route_detail.odb

# The SDC picks the register nearest the mean clock arrival as the port
# budgets' reference when it is read. Read ahead of the extraction, it chose
# from unannotated wires and moved the port budgets by tens of picoseconds,
# so it is read over the extracted parasitics, as at sign-off.
set_timing_context
shift_paths_timed

set ::diode_fanout_nets {}
set before [timing_figures]

set design_violations [count_of $before {slew macro_slew capacitance fanout}]
set setup_violations  [count_of $before setup_count]
set hold_violations   [count_of $before hold_count]

# Both corners share one reference register here, where sign-off picks one
# for each corner, so port paths may read about a picosecond apart. Endpoints
# that meet hold by less than the ECO's margin are mended as well.
set hold_short 0
foreach corner $corners {
    if {[dict get $before $corner hold_wns] < $eco_hold_margin} {
        set hold_short 1
    }
}

# The slow corner is also held to the grade's setup target, by sizing
# alone, since the flow's margin reads the routed slack only roughly.
set eco_setup_target [eco_setup_target]
set setup_short [expr {[dict get $before slow setup_wns] < $eco_setup_target}]

if {$design_violations + $setup_violations + $hold_violations + $hold_short + $setup_short == 0} {
    utl::info FLW 160 "no violation at the sign-off parasitics, the routed database is kept as it is"
    save_stage 10_eco
    finish_stage "[table_text [list before $before]]\n\nnothing to repair, no reroute"
    exit
}
utl::info FLW 162 "to repair: $design_violations slew, capacitance and fanout pins, $setup_violations setup and $hold_violations hold endpoints[expr {$hold_short ? ", hold under the margin" : ""}][expr {$setup_short ? ", setup under the target" : ""}]"

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set placed_before    [placement]
set connected_before [connections]

global_route -start_incremental

# Drivers are sized before any buffer goes in. Nets over the fanout limit
# only by their diodes are held, since buffering them would change nothing
# at sign-off.
if {$design_violations > 0} {
    set held [get_nets [dict keys $::diode_fanout_nets]]
    if {[llength $held] > 0} {
        set_dont_touch $held
    }
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    if {[llength $held] > 0} {
        unset_dont_touch $held
    }

    # repair_design judges the slew at the driver, so a load pin that is
    # over its limit through the wire alone is left, and so is a memory
    # input over its margin. Its driver is upsized, or the pin gets a buffer
    # of its own where no larger size exists.
    set slew_pins {}
    foreach corner $corners {
        foreach line [violators [list report_check_types -max_slew -violators -scenes $corner]] {
            dict set slew_pins [lindex $line 0] 1
        }
        foreach name [macro_slew_pins $corner] {
            dict set slew_pins $name 1
        }
    }
    set index 0
    foreach name [dict keys $slew_pins] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set cell [get_cells -quiet -of_objects $driver]
        set larger {}
        if {[llength $cell] == 1} {
            set larger [larger_cell [get_property $cell ref_name]]
        }
        if {$larger ne {}} {
            utl::info FLW 126 "$name: driver [get_full_name $cell] to $larger"
            replace_cell $cell $larger
        } else {
            incr index
            utl::info FLW 127 "$name: buffer eco_slew_$index"
            insert_buffer -buffer_cell $eco_slew_buffer -load_pins $pin \
                -buffer_name eco_slew_$index -net_name eco_slew_net_$index
        }
    }
}

# A move next to a routed net makes the resizer read that net by its
# placement estimate. A nand4_1 driving a 270 um net read 41 fF so, against
# 68 fF extracted, and a pin swap that gained 23 ps looked like 320 ps
# (run 26). So a driver on a failing setup path that is slow into its wire
# is upsized here, or buffered beside itself where no larger size exists.
set eco_weak_slew 0.75
set index 0
foreach line [violators {report_check_types -max_delay -violators -scenes slow -format end}] {
    set endpoint [get_pins -quiet [lindex $line 0]]
    if {[llength $endpoint] == 0} {
        continue
    }
    tee -variable path -quiet [list report_checks -to $endpoint -path_delay max -scenes slow \
        -fields {slew} -format full -digits 3]
    foreach row [split $path \n] {
        if {![regexp {^\s*([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $row -> slew name master]
            || $slew <= $eco_weak_slew} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0 || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set larger [larger_cell $master]
        if {$larger ne {}} {
            utl::info FLW 193 "$name: slew $slew ns on a failing path, $master to $larger"
            replace_cell $cell $larger
        } else {
            incr index
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            lassign [$inst getLocation] x y
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            utl::info FLW 193 "$name: slew $slew ns on a failing path, buffer eco_weak_$index"
            insert_buffer -buffer_cell $eco_slew_buffer -net [get_full_name [get_nets -of_objects $pin]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_weak_$index -net_name eco_weak_net_$index
        }
    }
}

# Buffer removal is left out, because the resizer of this OpenROAD build
# crashes estimating the slews after a removal (Resizer::stitchTrees) when
# placement estimates stand in for parasitics.
if {$setup_violations > 0 || $setup_short} {
    repair_timing -setup -setup_margin [expr {$eco_setup_target + $eco_setup_margin}] \
        -skip_buffer_removal -skip_buffering -skip_gate_cloning
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
}

# Hold repair can leave a few endpoints, which then take one delay cell
# each at the load pin.
if {$hold_violations > 0 || $hold_short} {
    repair_timing -hold -hold_margin $eco_hold_margin
    set index 0
    foreach corner $corners {
        foreach line [violators [list report_check_types -min_delay -violators -scenes $corner -format end]] {
            set pin [lindex $line 0]
            if {[llength [get_pins -quiet $pin]] == 0} {
                continue
            }
            incr index
            utl::info FLW 128 "$pin: delay cell eco_hold_$index"
            insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        }
    }
}

# ----------------------------------------------------------------------------
#  Incremental legalization
# ----------------------------------------------------------------------------
# Only new and resized cells may move
set block [ord::get_db_block]
set placed_repaired [placement]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [dict get $placed_repaired $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supply

# ----------------------------------------------------------------------------
#  Reroute of the changed nets
# ----------------------------------------------------------------------------
set placed_after    [placement]
set connected_after [connections]
set changed_insts {}
dict for {name state} $placed_after {
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $state} {
        dict set changed_insts $name 1
    }
}

set changed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $connected_before $name]
                       || [dict get $connected_before $name] ne [dict get $connected_after $name]}]
    foreach term [$net getITerms] {
        if {[dict exists $changed_insts [[$term getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        incr changed_nets
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
utl::info FLW 163 "[dict size $changed_insts] cells new, resized or moved, $changed_nets nets to reroute"

global_route -end_incremental -congestion_report_file $reports/10_eco_congestion_markers.rpt

set route_arguments [list -save_guide_updates -verbose 1]
detailed_route {*}$route_arguments -output_drc $reports/10_eco_route_drc.rpt
set markers [marker_count $reports/10_eco_route_drc.rpt]

# Rerouted long nets can break antenna rules again
set round 0
set antenna_nets [check_antennas -report_file $reports/10_eco_antennas.rpt]
while {($antenna_nets > 0 || $markers > 0) && $round < $route_repair_rounds} {
    incr round
    if {$antenna_nets > 0} {
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
        connect_supply
    }
    detailed_route {*}$route_arguments -output_drc $reports/10_eco_route_drc_$round.rpt
    set markers [marker_count $reports/10_eco_route_drc_$round.rpt]
    set antenna_nets [check_antennas -report_file $reports/10_eco_antennas.rpt]
}
if {$markers > 0 || $antenna_nets > 0} {
    utl::error FLW 124 "ECO route left $markers markers and $antenna_nets antenna nets"
}
check_placement -verbose
connect_supply
check_grid

# ----------------------------------------------------------------------------
#  Sign-off parasitics after repair
# ----------------------------------------------------------------------------
# The database is written under a name of its own until every class is
# known to be no worse, so that a failed ECO leaves no stage behind.
set unchecked $::env(PNR_DIR)/10_eco_unchecked.odb
write_db $unchecked
extract_corners $unchecked
set ::diode_fanout_nets {}
set after [timing_figures]
set table [table_text [list before $before after $after]]
append table [format "\n\n%-24s %d" "changed cells" [dict size $changed_insts]]
append table [format "\n%-24s %d" "rerouted nets" $changed_nets]
append table [format "\n%-24s %d" "antenna rounds" $round]
puts $table

# Worse means more violations, or a deeper worst one to the picosecond
set worse {}
foreach corner $corners {
    foreach {class title} $classes {
        set old [dict get $before $corner $class]
        set new [dict get $after $corner $class]
        if {[string match *_wns $class] || [string match *_tns $class]} {
            set got_worse [expr {round(1000 * min($new, 0)) < round(1000 * min($old, 0))}]
        } else {
            set got_worse [expr {$new > $old}]
        }
        if {$got_worse} {
            lappend worse "$title at $corner ($old to $new)"
        }
    }
}
if {[llength $worse] > 0} {
    utl::error FLW 125 "ECO made [join $worse {, }] worse"
}

file rename -force $unchecked $::env(PNR_DIR)/10_eco.odb
finish_stage $table
