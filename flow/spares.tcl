# ============================================================================
#  spares.tcl          Spare-cell groups for metal-only changes
# ============================================================================
# Sourced by the global placement stage once the cells have places. The
# groups are left to the detailed placer, which makes them legal with the
# rest.

# ----------------------------------------------------------------------------
#  Group contents
# ----------------------------------------------------------------------------
# Kind, master, count. The clock gate holds the group's flops still until an
# ECO ties its enable high, so that an unused spare flop costs no clock power.
set spare_gates {
    inv    sg13g2_inv_1     2
    nand2  sg13g2_nand2_1   2
    nor2   sg13g2_nor2_1    2
    a21oi  sg13g2_a21oi_1   1
    o21ai  sg13g2_o21ai_1   1
    xor2   sg13g2_xor2_1    1
    mux2   sg13g2_mux2_1    1
    buf    sg13g2_buf_2     1
}
set spare_flop       sg13g2_dfrbpq_1
set spare_flop_count 2
set spare_gate_cell  sg13g2_slgcp_1
set spare_diode      sg13g2_antennanp
set spare_diodes     2
set spare_tie_low    sg13g2_tielo
set spare_tie_high   sg13g2_tiehi
set spare_tie_fanout 8
set spare_clock_net  clk

# ----------------------------------------------------------------------------
#  Group places
# ----------------------------------------------------------------------------
# One group at the centre of the logic cells of each tile of a square grid,
# where the tile holds enough logic to need one. Tiles with the most control
# registers get a second group at the centre of those registers, since
# control is where late fixes land.
set spare_pitch          360.0
set spare_tile_cells     400
set spare_control_share  0.25
set spare_control_match  {u_core.*}
set spare_control_except {u_core.u_regfile.* u_core.u_hdr_writer.* u_core.rule_data*}

proc spare_is_control {name} {
    if {![string match $::spare_control_match $name]} {
        return 0
    }
    foreach pattern $::spare_control_except {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc spare_places {block} {
    set core [$block getCoreArea]
    set pitch [ord::microns_to_dbu $::spare_pitch]
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    set rows [expr {int(ceil(double([$core dy]) / $pitch))}]

    array set cells {}
    array set x_sum {}
    array set y_sum {}
    array set control {}
    array set control_x {}
    array set control_y {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch))}]
        set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $pitch))}]
        set tile "$column,$row"
        incr cells($tile)
        set x_sum($tile) [expr {[info exists x_sum($tile)] ? $x_sum($tile) + $x : $x}]
        set y_sum($tile) [expr {[info exists y_sum($tile)] ? $y_sum($tile) + $y : $y}]
        if {[string match *dfrbp* [$master getName]] && [spare_is_control [$inst getName]]} {
            incr control($tile)
            set control_x($tile) [expr {[info exists control_x($tile)] ? $control_x($tile) + $x : $x}]
            set control_y($tile) [expr {[info exists control_y($tile)] ? $control_y($tile) + $y : $y}]
        }
    }

    # Upper quartile of the control count over the tiles that hold any
    set counts [lsort -integer -decreasing [lmap tile [array names control] {set control($tile)}]]
    set top [expr {max(1, int(ceil([llength $counts] * $::spare_control_share)))}]
    set control_floor [lindex $counts [expr {min($top, [llength $counts]) - 1}]]

    set places {}
    foreach tile [lsort -dictionary [array names cells]] {
        if {$cells($tile) < $::spare_tile_cells} {
            continue
        }
        lappend places [list $tile logic \
            [expr {$x_sum($tile) / $cells($tile)}] [expr {$y_sum($tile) / $cells($tile)}]]
        if {[info exists control($tile)] && $control($tile) >= $control_floor} {
            lappend places [list $tile control \
                [expr {$control_x($tile) / $control($tile)}] [expr {$control_y($tile) / $control($tile)}]]
        }
    }
    return $places
}

# ----------------------------------------------------------------------------
#  Creation
# ----------------------------------------------------------------------------
proc spare_create {block name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 130 "no master $master_name for spare $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_group {block group x y} {
    set prefix [format "spare_%02d" $group]
    set step [ord::microns_to_dbu 3.0]
    set offset 0
    set tied {}
    set gates {}

    foreach {kind master_name count} $::spare_gates {
        for {set index 0} {$index < $count} {incr index} {
            set inst [spare_create $block ${prefix}_${kind}_$index $master_name [expr {$x + $offset}] $y]
            incr offset $step
            lappend gates $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend tied $iterm
                }
            }
        }
    }

    set clock_gate [spare_create $block ${prefix}_icg $::spare_gate_cell $x [expr {$y - $step}]]
    set gated [odb::dbNet_create $block ${prefix}_gclk]
    set clock [$block findNet $::spare_clock_net]
    if {$clock eq "NULL"} {
        utl::error FLW 131 "no clock net $::spare_clock_net for the spare clock gates"
    }
    [$clock_gate findITerm CLK] connect $clock
    [$clock_gate findITerm GCLK] connect $gated
    lappend tied [$clock_gate findITerm GATE] [$clock_gate findITerm SCE]

    for {set index 0} {$index < $::spare_flop_count} {incr index} {
        set flop [spare_create $block ${prefix}_flop_$index $::spare_flop \
            [expr {$x + ($index + 1) * 4 * $step}] [expr {$y - $step}]]
        [$flop findITerm CLK] connect $gated
        lappend tied [$flop findITerm D] [$flop findITerm RESET_B]
    }

    for {set index 0} {$index < $::spare_diodes} {incr index} {
        lappend gates [spare_create $block ${prefix}_diode_$index $::spare_diode \
            [expr {$x - ($index + 1) * $step}] $y]
    }
    # The tie-high has its net from the start, so that an ECO which opens the
    # spare clock gate only adds wire and the frozen netlist counts no new cell.
    set tie_high [spare_create $block ${prefix}_tiehi_0 $::spare_tie_high [expr {$x - 3 * $step}] $y]
    set one [odb::dbNet_create $block ${prefix}_one]
    [$tie_high findITerm L_HI] connect $one
    $one setDoNotTouch 1
    lappend gates $tie_high

    # Tie-low cells of at most the kit's fanout
    set ties 0
    for {set first 0} {$first < [llength $tied]} {incr first $::spare_tie_fanout} {
        set tie [spare_create $block ${prefix}_tielo_$ties $::spare_tie_low \
            [expr {$x - (4 + $ties) * $step}] [expr {$y - $step}]]
        set net [odb::dbNet_create $block ${prefix}_zero_$ties]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend gates $tie
        incr ties
    }

    lappend ::spare_kept {*}$gates
    return [list $prefix [expr {[llength $gates] + 1 + $::spare_flop_count}]]
}

# ----------------------------------------------------------------------------
#  Groups and report
# ----------------------------------------------------------------------------
proc place_spares {report_file} {
    set ::spare_kept {}
    set block [ord::get_db_block]
    set places [spare_places $block]
    set report [open $report_file w]
    puts $report [format "%-9s %-8s %-8s %10s %10s  %s" group tile reason x_um y_um cells]
    set group 0
    foreach place $places {
        lassign $place tile reason x y
        lassign [spare_group $block $group $x $y] prefix count
        puts $report [format "%-9s %-8s %-8s %10.1f %10.1f  %d" $prefix $tile $reason \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $count]
        incr group
    }

    set area 0.0
    set logic 0
    set spares 0
    array set kinds {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} {
            incr spares
            incr kinds([$master getName])
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        } elseif {[$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]] &&
                  ![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_antenna* [$master getName]]} {
            incr logic
        }
    }
    puts $report ""
    puts $report [format "%-18s %6s" master cells]
    foreach name [lsort [array names kinds]] {
        puts $report [format "%-18s %6d" $name $kinds($name)]
    }
    set working [expr {$spares - $group * (1 + $::spare_diodes)}]
    foreach name [array names kinds] {
        if {$name eq $::spare_tie_low} {
            set working [expr {$working - $kinds($name)}]
        }
    }
    puts $report ""
    puts $report [format "groups %d, spare cells %d (%d gates and flops), %.1f um2" $group $spares $working $area]
    puts $report [format "logic cells %d, spare gates and flops %.2f %% of them" $logic [expr {100.0 * $working / $logic}]]
    close $report
    return $group
}

# Gates and ties are kept from repair once they are on the supplies, since
# global_connect skips an instance that may not be touched. Flops and the
# clock gate stay free, because the tree builder stops at a flop that it may
# not touch.
proc keep_spares {} {
    foreach inst $::spare_kept {
        $inst setDoNotTouch 1
    }
}
