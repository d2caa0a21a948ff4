# ============================================================================
#  place_detail.tcl    Electrical repair and legal placement
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(PNR_DIR)/4_place_global.odb

# ----------------------------------------------------------------------------
#  Shared tie cells
# ----------------------------------------------------------------------------
# The scan stage gave every constant pin a tie cell of its own. The memory
# pins keep theirs. The flop pins (the clear of each flop without a reset) are
# regrouped now that the flops are placed: groups of at most the kit's
# fanout limit, with every pin within the reach of the group's centre, and
# one tie cell at that centre.
set tie_fanout 8
set tie_reach  40.0

proc tie_groups {loads} {
    set count [llength $loads]
    set x_sum 0.0
    set y_sum 0.0
    foreach load $loads {
        lassign $load iterm x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set x_mid [expr {$x_sum / $count}]
    set y_mid [expr {$y_sum / $count}]
    set reach 0.0
    set xs {}
    set ys {}
    foreach load $loads {
        lassign $load iterm x y
        set reach [expr {max($reach, abs($x - $x_mid) + abs($y - $y_mid))}]
        lappend xs $x
        lappend ys $y
    }
    if {$count <= $::tie_fanout && $reach <= [ord::microns_to_dbu $::tie_reach]} {
        return [list [list $x_mid $y_mid $loads]]
    }

    # Cut across the longer side, in whole groups where there are several
    set index [expr {
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    if {$count > $::tie_fanout} {
        set half [expr {int(ceil($count / 2.0 / $::tie_fanout)) * $::tie_fanout}]
    } else {
        set half [expr {$count / 2}]
    }
    return [concat [tie_groups [lrange $sorted 0 $half-1]] [tie_groups [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
array set tie_loads {}
array set old_count {}
set old_ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    set flops_only 1
    foreach iterm $loads {
        set load_master [[$iterm getInst] getMaster]
        if {[$load_master isBlock] || [[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
            set flops_only 0
        }
    }
    if {!$flops_only || [llength $loads] == 0} {
        continue
    }
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend tie_loads([$master getName]) [list $iterm $x $y]
    }
    incr old_count([$master getName])
    lappend old_ties $inst
}

foreach inst $old_ties {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set tie_count 0
set tie_report [open $::env(PNR_DIR)/reports/5_ties.rpt w]
foreach master_name [lsort [array names tie_loads]] {
    set master [[ord::get_db] findMaster $master_name]
    set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]}}] 0]
    set groups [tie_groups $tie_loads($master_name)]
    foreach group $groups {
        lassign $group x_mid y_mid loads
        set name tie_shared_$tie_count
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm [$output getName]] connect $net
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        $inst setLocation [expr {int($x_mid) - [$master getWidth] / 2}] [expr {int($y_mid) - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr tie_count
    }
    puts $tie_report [format "%-14s %6d flop pins %6d ties before %6d after" $master_name \
        [llength $tie_loads($master_name)] $old_count($master_name) [llength $groups]]
}
close $tie_report
connect_supply

# ----------------------------------------------------------------------------
#  Slew, capacitance and fanout
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
#  Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supply
check_grid

# Reach of the shared ties once legal
set reach_limit [expr {$tie_reach + 10.0}]
set worst 0.0
set widest 0
foreach inst [$block getInsts] {
    if {![string match tie_shared_* [$inst getName]]} {
        continue
    }
    set tie_box [$inst getBBox]
    set tie_x [expr {([$tie_box xMin] + [$tie_box xMax]) / 2}]
    set tie_y [expr {([$tie_box yMin] + [$tie_box yMax]) / 2}]
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    set widest [expr {max($widest, $fanout)}]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [ord::dbu_to_microns [expr {abs($x - $tie_x) + abs($y - $tie_y)}]]
        set worst [expr {max($worst, $distance)}]
    }
}
set tie_report [open $::env(PNR_DIR)/reports/5_ties.rpt a]
puts $tie_report [format "largest fanout %d, farthest pin %.1f um from its tie (limit %.1f)" $widest $worst $reach_limit]
close $tie_report
if {$widest > $tie_fanout || $worst > $reach_limit} {
    utl::error FLW 114 "shared tie fanout $widest or reach $worst um over the limit"
}

stage_reports 5_place_detail
save_stage 5_place_detail

# ----------------------------------------------------------------------------
#  Trial global route
# ----------------------------------------------------------------------------
# The channels and pin windows are judged on a global route of the placed
# cells. Its guides are not kept, because the database is already saved.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeFileBegin $::env(PNR_DIR)/reports/5_route_trial.rpt
global_route -allow_congestion -verbose -congestion_report_file $::env(PNR_DIR)/reports/5_route_congestion.rpt
utl::teeFileEnd

# ----------------------------------------------------------------------------
#  Static drop estimate
# ----------------------------------------------------------------------------
# Default activity at the slow corner, fed along the TopMetal1 straps that
# are the supply pins of the tile.
utl::teeFileBegin $::env(PNR_DIR)/reports/5_ir_drop.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS
}
utl::teeFileEnd
