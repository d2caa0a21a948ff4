# ============================================================================
#  cts.tcl             Clock trees, macro clock advance and timing repair
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(PNR_DIR)/6_scan_stitch.odb
shift_paths_timed

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Memory clock pins off the tree
# ----------------------------------------------------------------------------
# The memories are hung on the finished tree ahead of the flops, so the
# tree builder sees only the flops and clock gates.
set macro_pins {}
foreach wrapper {prog0 prog1 tbl0 tbl1 hdr0 hdr1 scr} {
    set inst [macro_instance u_$wrapper]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            if {[[$iterm getNet] getName] ne "clk"} {
                utl::error FLW 165 "[$inst getName]/[[$iterm getMTerm] getName] is not on clk"
            }
            dict lappend macro_pins $wrapper $iterm
            $iterm disconnect
        }
    }
}

# The spare clock gates hold no live flop, so they are left out of the tree
# and its balance, and are hung on it afterwards.
set spare_gates {}
foreach inst [$block getInsts] {
    if {[string match spare_*_icg [$inst getName]]} {
        set iterm [$inst findITerm CLK]
        lappend spare_gates $iterm
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
#  Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on the tree too, at the leaves by the
# cluster size and at the root by the buffer distance.
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -dont_use_dummy_load \
    -repair_clock_nets \
    -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Current in the strongest tree drivers
# ----------------------------------------------------------------------------
# A buf_16 driving 150 fF or more at the fast corner switches so fast that
# the RMS current of each edge direction passes the technology LEF's DC
# limit of a single cut or a minimum-width wire (0.4 mA). Those drivers step
# down to buf_8, and a buf_8 that still passes to buf_4, whose slower edges
# keep the current under the limit. Each edge's charge is taken to flow as a
# triangle over the 20 to 80% slew over 0.6, at the rate of the fastest
# clock on the driver.
# The routed current of a full-rate clock net came to at most 1.443 times
# this estimate at 125 MHz (run 20, scripts/clock_current_ratio.py), so a
# driver steps above 0.9 / 1.443 of the limit to stay under 0.9 of it after
# routing.
set clock_current_limit 0.4
set clock_current_share 0.62
set clock_step_cells    {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set clock_register_step_cell sg13g2_buf_8
set clock_supply        1.32

proc clock_estimate {net} {
    sta::set_cmd_scene [sta::find_scene fast]
    tee -variable text -quiet [list report_net -digits 5 [$net getName]]
    sta::set_cmd_scene [sta::find_scene slow]
    if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
        utl::error FLW 134 "no capacitance for [$net getName]"
    }
    set driver [$net getFirstOutput]
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    tee -variable text -quiet [list report_slews -digits 5 -scenes fast [get_pins $pin]]
    if {![regexp {\^ ([0-9.]+):} $text -> slew]} {
        utl::error FLW 135 "no fast slew at $pin"
    }
    set periods [lmap clock [get_property [get_pins $pin] clocks] {get_property $clock period}]
    if {$periods eq ""} {
        set periods [get_property [get_clocks clk] period]
    }
    set rate [expr {2.0 / ([tcl::mathfunc::min {*}$periods] * 1e-9)}]
    set charge [expr {$load * 1e-12 * $::clock_supply}]
    set edge [expr {$slew * 1e-9 / 0.6}]
    return [list $load $slew [expr {$charge * sqrt(2.0 * $rate / (3.0 * $edge)) * 1e3}]]
}

proc clock_rms_current {net} {
    return [lindex [clock_estimate $net] 2]
}

# A net that clocks registers directly stops at buf_8, whose edge still
# meets the 150 ps clock-pin slew at the typical corner. A buf_4 gave 180 ps
# on a net of eight flops.
proc step_tree_driver {net} {
    set driver [$net getFirstOutput]
    if {![string match clknet_* [$net getName]] || $driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set before [[$inst getMaster] getName]
    set index [lsearch -exact $::clock_step_cells $before]
    if {$index < 0} {
        return {}
    }
    set last [expr {[llength $::clock_step_cells] - 1}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] ||
                [string match sg13g2_*df* [$master getName]])} {
            set last [lsearch -exact $::clock_step_cells $::clock_register_step_cell]
            break
        }
    }
    set current [clock_rms_current $net]
    while {$current > $::clock_current_share * $::clock_current_limit && $index < $last} {
        incr index
        replace_cell [$inst getName] [lindex $::clock_step_cells $index]
        set current [clock_rms_current $net]
    }
    if {[[$inst getMaster] getName] eq $before} {
        return {}
    }
    return [list [$net getName] $before [[$inst getMaster] getName]]
}

proc step_tree_drivers {} {
    set stepped {}
    foreach net [$::block getNets] {
        set step [step_tree_driver $net]
        if {$step ne ""} {
            lappend stepped $step
        }
    }
    estimate_parasitics -placement
    return $stepped
}

set stepped [step_tree_drivers]

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The derivative splits a net that would step to the slowest cell, or that
# stays over the share at the last step that its registers allow: its driver
# returns one size up from the slowest and a copy of it takes the farther
# half of the sinks. A buf_4 on an upper tree net slowed every register below it by
# 0.2 ns and took them past the 2.7 ns insertion limit.
proc split_tree_net {net} {
    set inst [[$net getFirstOutput] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [concat [location $iterm] [list $iterm]]
        }
    }
    if {[llength $sinks] < 2} {
        return {}
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]

    set clone [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_split]
    set clone_net [odb::dbNet_create $::block [$net getName]_split]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
    set x 0
    set y 0
    foreach sink $moved {
        lassign $sink sx sy iterm
        $iterm disconnect
        $iterm connect $clone_net
        incr x $sx
        incr y $sy
    }
    lassign [location [$inst findITerm X]] dx dy
    set count [llength $moved]
    $clone setLocation [expr {($dx + $x / $count) / 2}] [expr {($dy + $y / $count) / 2}]
    $clone setPlacementStatus PLACED
    return $clone_net
}

set splits {}
if {$clock_split} {
    set slowest [lindex $clock_step_cells end]
    foreach item $stepped {
        lassign $item name before after
        set net [$block findNet $name]
        set over [expr {[clock_rms_current $net] > $clock_current_share * $clock_current_limit}]
        if {$after ne $slowest && !$over} {
            continue
        }
        if {$after eq $slowest} {
            replace_cell [[[$net getFirstOutput] getInst] getName] [lindex $clock_step_cells end-1]
        }
        set clone_net [split_tree_net $net]
        if {$clone_net eq ""} {
            replace_cell [[[$net getFirstOutput] getInst] getName] $after
            continue
        }
        estimate_parasitics -placement
        lappend splits [list $name [$clone_net getName]]
    }
    set kept {}
    foreach item $stepped {
        if {[lsearch -exact -index 0 $splits [lindex $item 0]] < 0} {
            lappend kept $item
        }
    }
    set stepped $kept
    foreach split $splits {
        foreach name $split {
            set step [step_tree_driver [$block findNet $name]]
            if {$step ne ""} {
                lappend stepped $step
            }
        }
    }
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
#  Memory clock advance
# ----------------------------------------------------------------------------
# Each memory gets a buffer of its own at its pin edge, fed from the tree
# net whose arrival plus that buffer and its wire comes nearest the mean of
# its own flops less the advance. The upper tree levels that arrive early
# enough lie up to 600 um from the pin edges. The first guess of the buffer
# delay is corrected by what is measured, for at most six picks.
# The advance is counted between late arrivals at the slow corner, against
# the flops that launch into the memory and capture from it. Most flops sit
# behind clock gates and arrive later than the free ones, so the mean of all
# flops would take the memory clock past its ungated launching flops.
proc late_mean {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set time [get_property $pin arrival_max_rise]
        if {[[[$pin instance] cell] name] ni $::macro_cells && abs($time) < 1e6} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc memory_flop_clocks {inst} {
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || $mterm in $::macro_clock_pins} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [get_pins $name/$mterm]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [get_pins $name/$mterm]
        }
    }
    set clocks {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend clocks [get_full_name $pin]
        }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set owner [$pin instance]
        if {[[$owner cell] name] in $::macro_cells} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $owner -filter "is_register_clock==1"] {
            lappend clocks [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $clocks]
}

proc memory_flop_mean {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property [get_pins $pin] arrival_max_rise]
        if {abs($time) < 1e6} {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        utl::error FLW 167 "no clocked flop around a memory"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]

# Taps are buffer outputs of the clk tree that are not behind a clock
# gate, still have room under the fanout limit and feed no other memory.
# The wire to a memory buffer can reach 700 um, and two memories on one
# upper tree net took it to 0.99 of the clock current limit in release 1.2.
proc ungated_clk_tree {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

proc tree_taps {} {
    set taps {}
    foreach net [$::block getNets] {
        if {![string match clknet_* [$net getName]] || ![ungated_clk_tree $net]} {
            continue
        }
        if {[llength [$net getITerms]] - 1 >= $::cts_cluster_size ||
            [lsearch -exact $::memory_taps [$net getName]] >= 0} {
            continue
        }
        set driver [$net getFirstOutput]
        lappend taps [list $net [location $driver] [arrival [pin_name $driver]]]
    }
    return $taps
}

# A repeater takes the largest size whose wire stays under the current share
proc fit_repeater {repeater net} {
    foreach cell $::macro_repeater_sizes {
        replace_cell [$repeater getName] $cell
        estimate_parasitics -placement
        if {[clock_rms_current $net] <= $::clock_current_share * $::clock_current_limit} {
            return
        }
    }
}

set advance_report {}
set overloaded_taps {}
set memory_taps {}
set memory_flops {}
foreach wrapper [dict keys $macro_pins] {
    set pins [dict get $macro_pins $wrapper]
    set inst [macro_instance u_$wrapper]
    set box  [$inst getBBox]
    set flop_clocks [memory_flop_clocks $inst]
    set macro_target [expr {[memory_flop_mean $flop_clocks] - $macro_clock_advance}]
    dict set memory_flops $wrapper $flop_clocks

    # Buffer just outside the pin edge, level with the pins' mean position
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [location $iterm] px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set halo [ord::microns_to_dbu $macro_halo]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo - [ord::microns_to_dbu 4.0]}]
    } else {
        set y [expr {[$box yMax] + $halo}]
    }

    set buffer [odb::dbInst_create $block $buffer_master clock_advance_$wrapper]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block clock_advance_${wrapper}_net]
    $macro_net setSigType CLOCK
    [$buffer findITerm X] connect $macro_net
    foreach iterm $pins {
        $iterm connect $macro_net
    }
    set input [$buffer findITerm A]

    # The derivative hangs the wire to the memory on a repeater at the tap,
    # so that the tap net carries one input and is not stepped; a stepped
    # upper tree net slowed a quarter of its registers by 0.2 ns and took
    # them past the 2.7 ns insertion limit.
    if {$macro_tap_repeater} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_repeater_sizes 0]] clock_tap_$wrapper]
        $repeater setPlacementStatus PLACED
        set repeater_net [odb::dbNet_create $block clock_tap_${wrapper}_net]
        $repeater_net setSigType CLOCK
        [$repeater findITerm X] connect $repeater_net
        $input connect $repeater_net
        set input [$repeater findITerm A]
    }

    set taps [tree_taps]
    set guess $macro_clock_guess
    set chosen ""
    set step ""
    for {set pick 0} {$pick < 6} {incr pick} {
        set best ""
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap net position path
            lassign $position tx ty
            set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
            if {$distance > $macro_tap_reach} {
                continue
            }
            set cost [expr {abs($path + $guess + $macro_clock_wire * $distance - $macro_target)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
                set best_path [expr {$path + $macro_clock_wire * $distance}]
            }
        }
        if {$best eq ""} {
            utl::error FLW 166 "no tree net within $macro_tap_reach um of the clock pins of $wrapper"
        }
        if {$best eq $chosen} {
            break
        }
        if {$chosen ne ""} {
            $input disconnect
            if {$step ne ""} {
                lassign $step name before
                replace_cell [[[$chosen getFirstOutput] getInst] getName] $before
            }
        }
        if {$macro_tap_repeater} {
            $repeater setLocation {*}[location [$best getFirstOutput]]
        }
        $input connect $best
        set chosen $best
        estimate_parasitics -placement
        if {$macro_tap_repeater} {
            fit_repeater $repeater $repeater_net
        }

        # A tap that the memory's buffer takes over the current share has
        # its driver stepped before the arrival is measured, so the fit
        # sees the stepped net (two such taps read 1.02 of the limit after
        # routing in run 20, when they were only listed).
        set step [step_tree_driver $best]
        if {$step ne ""} {
            estimate_parasitics -placement
        }

        # A stepped or restored driver also moves the memory's own flops
        set macro_target [expr {[memory_flop_mean $flop_clocks] - $macro_clock_advance}]

        set measured [arrival [pin_name [lindex $pins 0]]]
        set guess [expr {$measured - $best_path}]
        if {abs($measured - $macro_target) < $macro_clock_tolerance} {
            break
        }
    }

    lappend memory_taps [$chosen getName]
    if {$step ne ""} {
        lappend overloaded_taps [linsert $step 0 $wrapper]
    }

    # Finer steps come from the size of the memory's own buffer
    set best_size  [[$buffer getMaster] getName]
    set best_error [expr {abs($measured - $macro_target)}]
    foreach cell $macro_clock_sizes {
        replace_cell [$buffer getName] $cell
        estimate_parasitics -placement
        set error [expr {abs([arrival [pin_name [lindex $pins 0]]] - $macro_target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_size  $cell
        }
    }
    replace_cell [$buffer getName] $best_size
    estimate_parasitics -placement

    foreach iterm $pins {
        lappend advance_report [list $wrapper [pin_name $iterm] [$chosen getName] $best_size]
    }
}

# ----------------------------------------------------------------------------
#  Spare clock gates on the nearest tap
# ----------------------------------------------------------------------------
set spare_report {}
foreach iterm $spare_gates {
    lassign [location $iterm] x y
    set best ""
    set best_distance 1e12
    foreach tap [tree_taps] {
        lassign $tap net position
        lassign $position tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 133 "no tree net with room for [pin_name $iterm]"
    }
    $iterm connect $best
    lappend spare_report [list [pin_name $iterm] [$best getName]]
}
estimate_parasitics -placement

# A spare gate's wire can take its tap over the share, so the derivative
# splits such a net as well
if {$clock_split} {
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {![string match clknet_* [$net getName]] || $driver eq "NULL" ||
            [[[$driver getInst] getMaster] getName] ni $clock_step_cells ||
            [lsearch -exact $memory_taps [$net getName]] >= 0} {
            continue
        }
        if {[clock_rms_current $net] > $clock_current_share * $clock_current_limit} {
            set clone_net [split_tree_net $net]
            if {$clone_net ne ""} {
                estimate_parasitics -placement
                lappend splits [list [$net getName] [$clone_net getName]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
#  Clock current report
# ----------------------------------------------------------------------------
# A tap can take its net over the share. Stepping the net now would move
# the fitted memory advance, so it is only listed.
set file [open $::env(PNR_DIR)/reports/7_clock_current.rpt w]
puts $file [format "%-40s %-14s %-14s %9s" "stepped clock net" before after ma]
foreach item $stepped {
    lassign $item name before after
    puts $file [format "%-40s %-14s %-14s %9.3f" $name $before $after [clock_rms_current [$block findNet $name]]]
}
puts $file ""
puts $file [format "%-40s %-40s %9s %9s" "split clock net" copy ma "copy ma"]
foreach split $splits {
    lassign $split name copy
    puts $file [format "%-40s %-40s %9.3f %9.3f" $name $copy \
        [clock_rms_current [$block findNet $name]] [clock_rms_current [$block findNet $copy]]]
}
puts $file ""
puts $file [format "%-40s %-14s %-14s %s" "tap stepped once tapped" before after memory]
foreach item $overloaded_taps {
    lassign $item wrapper name before after
    puts $file [format "%-40s %-14s %-14s %s" $name $before $after $wrapper]
}
puts $file ""
puts $file [format "%-40s %-14s %9s" "over the share once tapped" cell ma]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[string match clknet_* [$net getName]] && $driver ne "NULL" &&
        [[[$driver getInst] getMaster] getName] in $clock_step_cells} {
        set current [clock_rms_current $net]
        if {$current > $clock_current_share * $clock_current_limit} {
            puts $file [format "%-40s %-14s %9.3f" [$net getName] [[[$driver getInst] getMaster] getName] $current]
        }
    }
}
close $file

# Every clock net's estimate, for the routed current's ratio to it. The
# file is generated.
set file [open $::env(PNR_DIR)/reports/7_clock_current.tsv w]
puts $file "# generated by flow/cts.tcl"
puts $file "net\tcell\tload_pf\tslew_ns\tcurrent_ma"
foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [clock_estimate $net] load slew current
        puts $file [format "%s\t%s\t%.6f\t%.5f\t%.5f" [$net getName] \
            [[[$driver getInst] getMaster] getName] $load $slew $current]
    }
}
close $file

# ----------------------------------------------------------------------------
#  Balance of the two trees
# ----------------------------------------------------------------------------
# The shorter tree gets a chain of small buffers at its root, one at a
# time, until its mean arrival is within the tolerance of the other or
# passes it. Each buffer adds about 0.1 ns at the slow corner. They stand
# a few microns apart, so legalizing them adds no wire worth counting.
proc root_net {port} {
    return [[$::block findBTerm $port] getNet]
}

set balance_cells {}
for {set step 0} {$step < $balance_steps} {incr step} {
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
    utl::info FLW 132 [format "tree balance step %d: clk leads axi_clk by %.3f ns" $step $gap]
    if {$step == 0} {
        set short [expr {$gap > 0 ? "axi_clk" : "clk"}]
    }
    if {abs($gap) < $tree_balance_tolerance || ($short eq "axi_clk") != ($gap > 0)} {
        break
    }
    set port_box [[$block findBTerm $short] getBBox]
    insert_buffer -net [[root_net $short] getName] -buffer_cell $balance_buffer \
        -buffer_name tree_balance_${short}_$step \
        -location [list [expr {double([$port_box xMin]) / $dbu + $step * $balance_pitch}] \
                        [expr {double([$port_box yMax]) / $dbu + $balance_offset}]]

    # The new buffer is the one load left on the port's net
    lappend balance_cells [[[lindex [[root_net $short] getITerms] 0] getInst] getName]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
#  Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------
detailed_placement

set ::clock_tree_built 1
set_timing_context
shift_paths_timed
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supply

# ----------------------------------------------------------------------------
#  Clock report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set file [open $::env(PNR_DIR)/reports/7_clock.rpt w]
# Late arrivals at the slow corner and early ones at the fast corner, each
# with the mean that the port budgets count from.
puts $file [format "%-10s %-6s %9s %9s %9s %9s" clock corner min_ns mean_ns max_ns spread_ns]
foreach clock {clk axi_clk} {
    foreach corner $corners {
        set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set time [get_property $pin $property]
            # Spare flops behind their held clock gates have no arrival
            if {[[[$pin instance] cell] name] ni $macro_cells && abs($time) < 1e6} {
                lappend times $time
            }
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $file [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f" $clock $corner $low \
            [mean_clock_arrival $clock $corner] $high [expr {$high - $low}]]
    }
}
puts $file ""
# Memory clock pins against the mean late arrival of their own flops, and
# of all flops for comparison
set flop_mean [late_mean clk]
puts $file [format "%-40s %9s %9s %9s %9s  %-14s %s" "memory clock pin" arrival flops mean advance all_adv buffer tap]
foreach item $advance_report {
    lassign $item wrapper pin tap size
    set time [arrival $pin]
    set clocks [dict get $memory_flops $wrapper]
    set own_mean [memory_flop_mean $clocks]
    puts $file [format "%-40s %9.3f %9d %9.3f %9.3f %9.3f  %-14s %s" $pin $time [llength $clocks] $own_mean \
        [expr {$own_mean - $time}] [expr {$flop_mean - $time}] $size $tap]
}
puts $file ""
puts $file [format "%-40s %9s  %s" "spare clock gate" arrival tap]
foreach item $spare_report {
    lassign $item pin tap
    puts $file [format "%-40s %9.3f  %s" $pin [arrival $pin] $tap]
}
puts $file ""
puts $file "balance buffers: [llength $balance_cells] $balance_buffer at the root of [expr {[llength $balance_cells] ? $short : "neither tree"}]"
close $file

foreach command {
    {report_clock_latency -scenes slow}
    {report_clock_skew -setup -scenes slow}
    {report_clock_skew -hold -scenes fast}
    {report_checks -scenes fast -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3}
} {
    tee -append -file $::env(PNR_DIR)/reports/7_clock.rpt -quiet $command
}
report_cts -out_file $::env(PNR_DIR)/reports/7_cts_tree.rpt

stage_reports 7_cts
save_stage 7_cts
