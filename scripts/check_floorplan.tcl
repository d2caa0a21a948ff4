# ============================================================================
#  check_floorplan.tcl  Floorplan, grid and scan rules on a placed layout
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

# ----------------------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------------------
# The targets stand here on their own, so that a changed flow setting is
# caught rather than followed.
set target_aspect      1.25
set target_utilization 52.0
set target_keepout     200.0
set target_margin      10.08
set target_channel     30.0
set target_chains      8
set target_top_layer   Metal5
set target_macros {
    tbl0   south-west  FS
    tbl1   south-east  FS
    prog0  west        FS
    prog1  west        N
    hdr0   north-west  N
    hdr1   north       N
    scr    east        N
}
set target_pins {
    west   {hdr_*}
    east   {desc_*}
    south  {s_axi_* bist_* irq clk axi_clk rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}
}

set passed 0
set failed 0

proc verdict {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc listed {items} {
    if {[llength $items] == 0} {
        return none
    }
    set shown [join [lrange $items 0 4] {, }]
    if {[llength $items] > 5} {
        append shown ", ..."
    }
    return $shown
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------
# A DEF given in CHECK_DEF stands for every stage, which serves a small
# hand-written case. Otherwise the databases of the flow are read.
# CHECK_SYNTH names the layout's synthesis summary, whose areas give the
# outline that the 52% rule asks for.
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "none given"}]
set synth_summary [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : ""}]
if {[info exists ::env(CHECK_DEF)]} {
    puts "layout $layout, DEF $::env(CHECK_DEF)"
    read_physical_views
    read_def $::env(CHECK_DEF)
    set start_block [ord::get_db_block]
    set scan_report ""
} else {
    set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
    set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place_detail"}]
    set scan_report $pnr_dir/reports/scan_config.rpt
    puts "layout $layout, databases $pnr_dir/1_floorplan.odb $pnr_dir/$stage.odb, scan report $scan_report,\
          synthesis [expr {$synth_summary eq "" ? "none" : $synth_summary}]"
    foreach file [list $pnr_dir/1_floorplan.odb $pnr_dir/$stage.odb $synth_summary] {
        if {$file ne "" && ![file exists $file]} {
            puts "FAIL inputs: $file is missing"
            puts "0 passed, 1 failed"
            exit 1
        }
    }
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $pnr_dir/1_floorplan.odb
    set start_block [[$start_db getChip] getBlock]
    read_db $pnr_dir/$stage.odb
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
#  Flow settings
# ----------------------------------------------------------------------------
set differ {}
foreach {setting target} [list die_aspect $target_aspect \
        start_utilization [expr {$target_utilization / 100.0}] keepout_size $target_keepout core_margin $target_margin \
        channel_min $target_channel scan_chains $target_chains] {
    if {[set $setting] != $target} {
        lappend differ "$setting [set $setting]"
    }
}
foreach setting {signal_layers clock_layers} {
    if {[lindex [set $setting] end] ne $target_top_layer} {
        lappend differ "$setting [set $setting]"
    }
}
if {[join $macro_plan] ne [join $target_macros]} {
    lappend differ macro_plan
}
if {[join $pin_groups] ne [join $target_pins]} {
    lappend differ pin_groups
}
verdict [expr {[llength $differ] == 0}] settings "flow settings off target: [listed $differ]"

# ----------------------------------------------------------------------------
#  Outline and starting utilization
# ----------------------------------------------------------------------------
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $target_aspect) < 0.001}] aspect \
    [format "die %.2f x %.2f um, %.4f to 1" [um [$die dx]] [um [$die dy]] $aspect]

set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set free [expr {double([$start_core dx]) * [$start_core dy] - ($target_keepout * $dbu) ** 2}]
set utilization [expr {100.0 * $area / $free}]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {100.0 * $placed_area / (double([$core dx]) * [$core dy] - ($target_keepout * $dbu) ** 2)}]
verdict [expr {abs($utilization - $target_utilization) <= 0.5}] utilization \
    [format "synthesized cells and memories fill %.2f %% of the core less the keep-out, %.2f %% as placed" \
        $utilization $placed]

# The outline that the rule gives for the synthesized areas, before the
# height is rounded up to a whole micron, with the margins in whole sites
# and rows of the database
set cell_area [expr {$area / $dbu / $dbu}]
set memory_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set cell_area [expr {$cell_area - $memory_area}]
set area_source "the floorplan's cells"
if {$synth_summary ne ""} {
    set summary [open $synth_summary]
    set summary_text [read $summary]
    close $summary
    if {![regexp -line {^standard-cell area \(um2\) +([0-9.]+)$} $summary_text -> cell_area] ||
        ![regexp -line {^macro area \(um2\) +([0-9.]+)$} $summary_text -> memory_area]} {
        puts "FAIL inputs: no standard-cell or macro area in $synth_summary"
        puts "$passed passed, [incr failed] failed"
        exit 1
    }
    set area_source "the synthesis"
}
set site [[lindex [$start_block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($target_margin / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($target_margin / $row_height - 1e-9) * $row_height}]
set core_needed [expr {($cell_area + $memory_area) / ($target_utilization / 100.0) + $target_keepout ** 2}]
set qb [expr {-2.0 * ($margin_x + $target_aspect * $margin_y)}]
set qc [expr {4.0 * $margin_x * $margin_y - $core_needed}]
set rule_height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $target_aspect * $qc)) / (2.0 * $target_aspect)}]
set rule_area [expr {$target_aspect * $rule_height ** 2}]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set die_error [expr {100.0 * ($die_area - $rule_area) / $rule_area}]
verdict [expr {abs($die_error) <= 0.5}] die_rule \
    [format "die %.0f um2, %+.2f %% from the rule's %.0f um2 (%.2f x %.2f um) for %.1f um2 of cells and %.1f um2 of memories from %s" \
        $die_area $die_error $rule_area [expr {$target_aspect * $rule_height}] $rule_height $cell_area $memory_area $area_source]

# ----------------------------------------------------------------------------
#  Keep-out
# ----------------------------------------------------------------------------
set kx0 [expr {[$core xMax] - $target_keepout * $dbu}]
set ky0 [expr {[$core yMax] - $target_keepout * $dbu}]
set kx1 [$die xMax]
set ky1 [$die yMax]

set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend intruders [$inst getName]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
                lappend intruders [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $intruders] == 0}] keepout_empty \
    "cells or pins in the keep-out: [listed [lsort -unique $intruders]]"

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        set covered 1
    }
}
verdict $covered keepout_blockage "placement blockage over the keep-out"

set open_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx0 && [$box yMin] <= $ky0
            && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers $layer
    }
}
verdict [expr {[llength $open_layers] == 0}] keepout_obstruction "signal layers open over it: [listed $open_layers]"

# ----------------------------------------------------------------------------
#  Memories
# ----------------------------------------------------------------------------
set orient_name {R0 N MX FS R90 W R180 S R270 E MY FN MXR90 FW MYR90 FE}
# A memory counts as on an edge within one site, which the grid of its
# origin may leave.
set edge_tolerance 0.5
array set side_rule {
    south-west {bottom left}
    south-east {bottom right}
    west       {left}
    north-west {top left}
    north      {top}
    east       {right}
}
set macros {}
foreach {wrapper side orient} $target_macros {
    set inst ""
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] isBlock] && [regexp "^u_${wrapper}\[./\]u_macro\$" [$candidate getName]]} {
            set inst $candidate
        }
    }
    if {$inst eq ""} {
        verdict 0 macro_$wrapper "u_$wrapper/u_macro not found"
        continue
    }
    lappend macros $wrapper $inst
    set box [$inst getBBox]
    set actual [dict get $orient_name [$inst getOrient]]
    set edges {}
    foreach edge $side_rule($side) {
        set distance [dict get [list \
            bottom [expr {[$box yMin] - [$core yMin]}] top [expr {[$core yMax] - [$box yMax]}] \
            left [expr {[$box xMin] - [$core xMin]}] right [expr {[$core xMax] - [$box xMax]}]] $edge]
        set touching [expr {$distance >= 0 && $distance < $edge_tolerance * $dbu}]
        if {!$touching} {
            lappend edges $edge
        }
    }
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict [expr {$actual eq $orient && [llength $edges] == 0 && $fixed && $inside}] macro_$wrapper \
        [format "%s at %.2f %.2f, %s (plan %s, %s), %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
            $actual $orient $side [expr {[llength $edges] ? "off core edge [join $edges]" : "on its edges"}]]
}

set narrow {}
foreach {name_a inst_a} $macros {
    foreach {name_b inst_b} $macros {
        if {$name_a >= $name_b} {
            continue
        }
        set a [$inst_a getBBox]
        set b [$inst_b getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$gap_x < 0 && $gap_y < 0} {
            lappend narrow "$name_a/$name_b overlap"
        } elseif {$gap_x < 0 && $gap_y < $target_channel * $dbu} {
            lappend narrow [format "%s/%s %.1f um" $name_a $name_b [um $gap_y]]
        } elseif {$gap_y < 0 && $gap_x < $target_channel * $dbu} {
            lappend narrow [format "%s/%s %.1f um" $name_a $name_b [um $gap_x]]
        }
    }
}
verdict [expr {[llength $narrow] == 0}] channels "channels under $target_channel um: [listed $narrow]"

# ----------------------------------------------------------------------------
#  Pin sides and windows
# ----------------------------------------------------------------------------
array set macro_box {}
foreach {wrapper inst} $macros {
    set macro_box($wrapper) [$inst getBBox]
}
set window(west)  {}
set window(east)  {}
set window(south) {}
if {[info exists macro_box(prog1)] && [info exists macro_box(hdr0)]} {
    set window(west) [list [$macro_box(prog1) yMax] [$macro_box(hdr0) yMin]]
}
if {[info exists macro_box(scr)]} {
    set window(east) [list [$macro_box(scr) yMax] $ky0]
}
if {[info exists macro_box(tbl0)] && [info exists macro_box(tbl1)]} {
    set window(south) [list [$macro_box(tbl0) xMax] [$macro_box(tbl1) xMin]]
}

foreach {side patterns} $target_pins {
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} {
            continue
        }
        incr count
        set box [$bterm getBBox]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} {
            lappend misplaced "$name unplaced"
            continue
        }
        switch $side {
            west  {set edge_ok [expr {[$box xMin] == [$die xMin]}]; set position [$box yMin]}
            east  {set edge_ok [expr {[$box xMax] == [$die xMax]}]; set position [$box yMin]}
            south {set edge_ok [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin]}
        }
        set in_window 0
        if {[llength $window($side)] == 2} {
            lassign $window($side) lo hi
            set in_window [expr {$position >= $lo && $position <= $hi}]
        }
        if {!$edge_ok || !$in_window} {
            lappend misplaced [format "%s at %.2f %.2f" $name [um [$box xMin]] [um [$box yMin]]]
        }
    }
    verdict [expr {[llength $misplaced] == 0}] pins_$side \
        "$count pins, off the $side window: [listed $misplaced]"
}

set orphans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set member 0
    foreach {side patterns} $target_pins {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set member 1
            }
        }
    }
    if {!$member} {
        lappend orphans [$bterm getName]
    }
}
verdict [expr {[llength $orphans] == 0}] pins_grouped "ports in no interface group: [listed $orphans]"

# ----------------------------------------------------------------------------
#  Layers
# ----------------------------------------------------------------------------
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set levels {}
foreach {getter label} {getMinRoutingLayer signal_min getMaxRoutingLayer signal_max
                        getMinLayerForClock clock_min getMaxLayerForClock clock_max} {
    set level [$block $getter]
    set layer [expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "unset"}]
    dict set levels $label $layer
}
set top_ok [expr {[dict get $levels signal_max] eq $target_top_layer && [dict get $levels clock_max] eq $target_top_layer}]
set range_ok [expr {[dict get $levels signal_min] in $allowed && [dict get $levels clock_min] in $allowed}]
verdict [expr {$top_ok && $range_ok}] routing_layers \
    "signals [dict get $levels signal_min]-[dict get $levels signal_max],\
     clock [dict get $levels clock_min]-[dict get $levels clock_max]"

set supply_layers_seen {}
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers_seen [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set stray [lsearch -all -inline -not -regexp [dict keys $supply_layers_seen] {^(Metal1|Metal5|TopMetal1)$}]
verdict [expr {[dict size $supply_layers_seen] > 0 && [llength $stray] == 0}] supply_layers \
    "grid on [listed [lsort [dict keys $supply_layers_seen]]], outside Metal1, Metal5 and TopMetal1: [listed $stray]"
verdict [expr {[dict keys $supply_pin_layers] eq "TopMetal1"}] supply_pins \
    "supply pins on [listed [lsort [dict keys $supply_pin_layers]]]"

# ----------------------------------------------------------------------------
#  Memory straps
# ----------------------------------------------------------------------------
# VDD! reaches only a band at the pin edge of each memory, so each memory
# needs a VDD and a VSS strap on Metal5 inside that band.
foreach {wrapper inst} $macros {
    set master [$inst getMaster]
    set depth 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne "VDD!"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry yMax] < [$master getHeight] / 2} {
                    set depth [expr {max($depth, [$geometry yMax])}]
                }
            }
        }
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band [list [expr {[$box yMax] - $depth}] [$box yMax]]
    } else {
        set band [list [$box yMin] [expr {[$box yMin] + $depth}]]
    }
    set found {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
                    continue
                }
                set span [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
                if {$depth > 0 && $span >= 0.9 * [$box getDX]
                    && [$wire yMin] >= [lindex $band 0] && [$wire yMax] <= [lindex $band 1]} {
                    dict set found $net_name 1
                }
            }
        }
    }
    verdict [expr {[dict exists $found VDD] && [dict exists $found VSS]}] straps_$wrapper \
        [format "Metal5 straps in the %.1f um band at the pin edge: %s" [um $depth] [listed [dict keys $found]]]
}

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
set chains_reported ""
if {$scan_report ne "" && [file exists $scan_report]} {
    set report [open $scan_report]
    regexp {Max Chains: *([0-9]+)} [read $report] -> chains_reported
    close $report
}
verdict [expr {$chains_reported eq $target_chains}] scan_chains \
    "scan stage configured [expr {$chains_reported eq "" ? "no" : $chains_reported}] chains"

# Spare flops are left off the chains. They hold no state until an ECO
# uses them, and their clock gate is shut in every mode until then.
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name] && [string match spare_*_flop_* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match sg13g2_df* $name]} {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] scan_flops \
    "$scan_flops scan flops, $spare_flops spare flops, flops without scan: [listed $plain_flops]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
