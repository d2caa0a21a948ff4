# ============================================================================
#  floorplan.tcl       Outline, memories, keep-out, pins and rows
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $::env(PNR_NETLIST)
link_design $design
set_timing_context

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
#  Outline from the synthesized area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_needed [expr {($cell_area + $macro_area) / $start_utilization + $keepout_size ** 2}]

# Rows start on the site grid of the die, so the margin is whole sites
# across and whole rows up.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# Die height H solves (1.25 H - 2 mx) (H - 2 my) = core area, and is rounded
# up to a whole micron so that the width stays an exact 1.25 H.
set qa $die_aspect
set qb [expr {-2.0 * ($margin_x + $qa * $margin_y)}]
set qc [expr {4.0 * $margin_x * $margin_y - $core_needed}]
set die_height [expr {ceil((-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa))}]
set die_width  [expr {$die_aspect * $die_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set cx0 [expr {double([$core xMin]) / $dbu}]
set cy0 [expr {double([$core yMin]) / $dbu}]
set cx1 [expr {double([$core xMax]) / $dbu}]
set cy1 [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
#  Tracks and layers
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
#  Memories
# ----------------------------------------------------------------------------
proc snap {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc put_macro {inst x y orient} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Distinct signal nets on the pins of the given macros inside an x range,
# constants excepted. Each needs one horizontal track out of the channel.
proc channel_nets {insts x_lo x_hi} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}]
            if {$x < $x_lo || $x > $x_hi} {
                continue
            }
            set constant 0
            foreach other [$net getITerms] {
                if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set constant 1
                }
            }
            if {!$constant} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict size $nets]
}

proc channel_height {nets} {
    set wiring [expr {ceil($nets / $::channel_tracks_per_um)}]
    set height [expr {$wiring + $::channel_cell_rows * $::row_height}]
    return [expr {max($::channel_min, $height)}]
}

foreach wrapper {prog0 prog1 tbl0 tbl1 hdr0 hdr1 scr} {
    set macro($wrapper) [macro_instance u_$wrapper]
    lassign [macro_size $macro($wrapper)] width($wrapper) height($wrapper)
}
foreach {wrapper side orient} $macro_plan {
    set orientation($wrapper) $orient
}

# Table banks in the two south corners, pins north
set x(tbl0) $cx0
set y(tbl0) $cy0
set x(tbl1) [expr {$cx1 - ceil($width(tbl1) / $site_width) * $site_width}]
set y(tbl1) $cy0
foreach wrapper {tbl0 tbl1} {
    put_macro $macro($wrapper) $x($wrapper) $y($wrapper) $orientation($wrapper)
}

# Program banks on the west edge, bank 0 above table bank 0. The channel
# under bank 0 carries the table pins that bank 0 covers.
set x(prog0) $cx0
set x(prog1) $cx0
set nets(table_west) [channel_nets $macro(tbl0) $x(prog0) [expr {$x(prog0) + $width(prog0)}]]
set channel(table_west) [channel_height $nets(table_west)]
set y(prog0) [snap [expr {$y(tbl0) + $height(tbl0) + $channel(table_west)}] $cy0 $row_height]
put_macro $macro(prog0) $x(prog0) $y(prog0) $orientation(prog0)

# Facing pair: both pin edges open into one channel, which also holds the
# fetch capture flops.
put_macro $macro(prog1) $x(prog1) [expr {$y(prog0) + $height(prog0) + $channel_min}] $orientation(prog1)
set nets(program) [channel_nets [list $macro(prog0) $macro(prog1)] $cx0 $cx1]
set channel(program) [channel_height $nets(program)]
set y(prog1) [snap [expr {$y(prog0) + $height(prog0) + $channel(program)}] $cy0 $row_height]
put_macro $macro(prog1) $x(prog1) $y(prog1) $orientation(prog1)

# Header banks along the north edge from the west corner, pins south
set y(hdr0) [expr {$cy1 - $height(hdr0)}]
set y(hdr1) $y(hdr0)
set x(hdr0) $cx0
set x(hdr1) [snap [expr {$x(hdr0) + $width(hdr0) + $channel_min}] $cx0 $site_width]
foreach wrapper {hdr0 hdr1} {
    put_macro $macro($wrapper) $x($wrapper) $y($wrapper) $orientation($wrapper)
}

# Scratch on the east edge above table bank 1. Its pins and the table pins
# that it covers share the channel between them.
set x(scr) [expr {$cx1 - ceil($width(scr) / $site_width) * $site_width}]
put_macro $macro(scr) $x(scr) [expr {$y(tbl1) + $height(tbl1) + $channel_min}] $orientation(scr)
set nets(table_east) [expr {[channel_nets $macro(tbl1) $x(scr) $cx1] + [channel_nets $macro(scr) $cx0 $cx1]}]
set channel(table_east) [channel_height $nets(table_east)]
set y(scr) [snap [expr {$y(tbl1) + $height(tbl1) + $channel(table_east)}] $cy0 $row_height]
put_macro $macro(scr) $x(scr) $y(scr) $orientation(scr)

foreach wrapper [array names macro] {
    $macro($wrapper) setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
#  Keep-out for the process monitor
# ----------------------------------------------------------------------------
lassign [keepout_box] kx0 ky0 kx1 ky1
set keepout [list [expr {double($kx0) / $dbu}] [expr {double($ky0) / $dbu}] \
                  [expr {double($kx1) / $dbu}] [expr {double($ky1) / $dbu}]]
create_blockage -region $keepout

# TopMetal1 is closed as well, because the supply pins are its straps and
# no pin may enter the keep-out.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    create_obstruction -region $keepout -layer $layer
}

# ----------------------------------------------------------------------------
#  Pin windows
# ----------------------------------------------------------------------------
set windows [pin_windows]
foreach side {west east south} {
    set window($side) [dict get $windows $side]
}

# Pins need two tracks each, so that their vias and first wires do not
# touch.
set pin_pitch [expr {2 * max($track_pitch_x, $track_pitch_y)}]

foreach {side patterns} $pin_groups {
    lassign $window($side) lo hi
    set pins($side) [llength [get_ports $patterns]]
    if {$hi - $lo < $pins($side) * $pin_pitch} {
        utl::error FLW 102 [format "%s pin window %.1f-%.1f um is too short for %d pins" \
            $side $lo $hi $pins($side)]
    }
}
constrain_pins $windows

if {$x(hdr1) + $width(hdr1) + $channel_min > [lindex $keepout 0]} {
    utl::error FLW 103 "header banks reach into the keep-out"
}
if {$y(scr) + $height(scr) + 2 * $pin_window_gap + $pins(east) * $pin_pitch > [lindex $keepout 1]} {
    utl::error FLW 104 "no room for the descriptor pins between scratch and keep-out"
}
if {$y(prog1) + $height(prog1) + 2 * $pin_window_gap + $pins(west) * $pin_pitch > $y(hdr0)} {
    utl::error FLW 105 "no room for the header pins between program and header banks"
}

place_pins_in_windows

# ----------------------------------------------------------------------------
#  Rows
# ----------------------------------------------------------------------------
# The kit has no well-tap cell, so the tap step only cuts the rows under
# the memories and their halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# cut_rows leaves the blockage alone, so rows that reach into the keep-out
# are shortened to end at its west side, and their rails go with them.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky0 || [$box xMax] <= $kx0} {
        continue
    }
    set row_site [$row getSite]
    set sites [expr {($kx0 - [$box xMin]) / [$row_site getWidth]}]
    if {$sites > 0} {
        odb::dbRow_create $block [$row getName]_west $row_site [$box xMin] [$box yMin] \
            [$row getOrient] HORIZONTAL $sites [$row getSpacing]
    }
    odb::dbRow_destroy $row
}

# ----------------------------------------------------------------------------
#  Record
# ----------------------------------------------------------------------------
file mkdir $::env(PNR_DIR)/reports
set report [open $::env(PNR_DIR)/reports/floorplan_plan.rpt w]
puts $report [format "%-22s %12.2f um2" "synthesized cells" $cell_area]
puts $report [format "%-22s %12.2f um2" "memories" $macro_area]
puts $report [format "%-22s %7.2f x %7.2f um" "die" $die_width $die_height]
puts $report [format "%-22s %7.2f x %7.2f um" "core" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
puts $report [format "%-22s %12.2f %%" "start utilization" [plan_utilization]]
puts $report ""
puts $report [format "%-8s %-34s %9s %9s %s" memory master x y orient]
foreach wrapper {tbl0 tbl1 prog0 prog1 hdr0 hdr1 scr} {
    set box [$macro($wrapper) getBBox]
    puts $report [format "%-8s %-34s %9.2f %9.2f %s" $wrapper [[$macro($wrapper) getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$macro($wrapper) getOrient]]
}
puts $report ""
puts $report [format "%-12s %6s %10s" channel nets height]
foreach name {table_west program table_east} {
    set gap [dict get {table_west {tbl0 prog0} program {prog0 prog1} table_east {tbl1 scr}} $name]
    set low [lindex $gap 0]
    set high [lindex $gap 1]
    puts $report [format "%-12s %6d %10.2f" $name $nets($name) \
        [expr {$y($high) - $y($low) - $height($low)}]]
}
puts $report ""
puts $report [format "%-8s %6s %10s %10s" window pins from to]
foreach side {west east south} {
    puts $report [format "%-8s %6d %10.2f %10.2f" $side $pins($side) {*}$window($side)]
}
close $report

stage_reports 1_floorplan
save_stage 1_floorplan
