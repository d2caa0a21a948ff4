# ============================================================================
#  fill_tile.tcl       Chip metal fill over a scratch copy of the tile
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(FILL_PLAIN)
set block [ord::get_db_block]
if {[llength [$block getFills]] > 0} {
    utl::error FLW 180 "the plain database already holds [llength [$block getFills]] fill shapes"
}

# ----------------------------------------------------------------------------
#  Fill at the kit's rules
# ----------------------------------------------------------------------------
density_fill -rules $::env(FILL_RULES)

# The chip's process monitor owns the keep-out, so no fill stays there
lassign [keepout_box] keep_x0 keep_y0 keep_x1 keep_y1
set removed 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[$box xMax] > $keep_x0 && [$box yMax] > $keep_y0} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
utl::info FLW 181 "$removed fill shapes removed from the keep-out"

# ----------------------------------------------------------------------------
#  Guarded nets
# ----------------------------------------------------------------------------
# Nets listed in FILL_GUARD_NETS keep fill at FILL_GUARD_HALO microns on
# their own layer and the layers next to it, as fill exclusion drawn around
# their wires would keep the chip's filler away.
proc wire_segments {net} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$code in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set layer [[$decoder getLayer] getName]
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] == 3 && [lindex $last 0] eq $layer} {
                lassign $last - x0 y0
                lassign $point x1 y1
                lappend segments [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            set last [list $layer {*}$point]
        }
    }
    return $segments
}

if {[info exists ::env(FILL_GUARD_NETS)] && $::env(FILL_GUARD_NETS) ne ""} {
    set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    set halo [ord::microns_to_dbu $::env(FILL_GUARD_HALO)]
    set bucket [ord::microns_to_dbu 20]
    set grid {}
    foreach fill [$block getFills] {
        set box [$fill getRect]
        set layer [[$fill getTechLayer] getName]
        for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
            for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
                dict lappend grid "$layer $x $y" $fill
            }
        }
    }

    set handle [open $::env(FILL_GUARD_NETS)]
    set names [lsort -unique [regexp -all -inline {\S+} [read $handle]]]
    close $handle
    set gone {}
    set guarded 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            utl::warn FLW 185 "guarded net $name has no wire"
            continue
        }
        incr guarded
        foreach segment [wire_segments $net] {
            lassign $segment layer x0 y0 x1 y1
            set level [lsearch $stack $layer]
            set x0 [expr {$x0 - $halo}]
            set y0 [expr {$y0 - $halo}]
            set x1 [expr {$x1 + $halo}]
            set y1 [expr {$y1 + $halo}]
            foreach near [lrange $stack [expr {max(0, $level - 1)}] [expr {$level + 1}]] {
                for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
                    for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
                        if {![dict exists $grid "$near $x $y"]} {
                            continue
                        }
                        foreach fill [dict get $grid "$near $x $y"] {
                            set box [$fill getRect]
                            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                                dict set gone $fill 1
                            }
                        }
                    }
                }
            }
        }
    }
    foreach fill [dict keys $gone] {
        odb::dbFill_destroy $fill
    }
    utl::info FLW 186 "[dict size $gone] fill shapes removed around $guarded guarded nets"
}

# ----------------------------------------------------------------------------
#  Copy for the extraction
# ----------------------------------------------------------------------------
# The extractor skips fill objects. The same shapes are therefore drawn as
# wires of a grounded special net, which the extractor sees as ground. The
# real fill floats, so this reads the upper bound of the added capacitance.
set net [odb::dbNet_create $block fill_ground]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]

set counts {}
set handle [open $::env(FILL_SHAPES) w]
set die [$block getDieArea]
puts $handle "# layer x0 y0 x1 y1, database units"
puts $handle "units [$block getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "keepout $keep_x0 $keep_y0 $keep_x1 $keep_y1"
foreach fill [$block getFills] {
    set box [$fill getRect]
    set layer [$fill getTechLayer]
    odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    puts $handle "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    dict incr counts [$layer getName]
}
close $handle

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set count [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
    utl::info FLW 182 [format "%-10s %8d fill shapes" $layer $count]
}
if {[dict exists $counts TopMetal2]} {
    utl::error FLW 183 "fill on TopMetal2"
}

write_db $::env(FILL_FILLED)
