# ============================================================================
#  fill_guard.tcl      Fill exclusion around the wires of critical nets
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set halo  [ord::microns_to_dbu $::env(FILL_GUARD_HALO)]

# ----------------------------------------------------------------------------
#  Wire shapes
# ----------------------------------------------------------------------------
# Each segment is taken at its centre line and grown by half the layer's
# width, which also covers the default extension at its ends. A via adds a
# square of the same size on both of its metals, for stacks that leave no
# segment on the layer between.
proc wire_boxes {net} {
    set boxes {}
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
                lappend boxes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            } else {
                lappend boxes [list $layer {*}$point {*}$point]
            }
            set last [list $layer {*}$point]
        } elseif {$code in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && [llength $last] == 3} {
            if {$code == $::odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            lassign $last - x y
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend boxes [list [$layer getName] $x $y $x $y]
            }
            set last [list [[$decoder getLayer] getName] $x $y]
        }
    }
    return $boxes
}

# ----------------------------------------------------------------------------
#  Guarded nets
# ----------------------------------------------------------------------------
set names {}
foreach path [split $::env(FILL_GUARD_LISTS)] {
    set handle [open $path]
    lappend names {*}[regexp -all -inline {\S+} [read $handle]]
    close $handle
}
set names [lsort -unique $names]

set rectangles {}
set guarded 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 190 "guarded net $name has no wire"
    }
    incr guarded
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        set level [lsearch $stack $layer]
        if {$level < 0} {
            continue
        }
        set grow [expr {$halo + [[$tech findLayer $layer] getWidth] / 2}]
        foreach near [lrange $stack [expr {max(0, $level - 1)}] [expr {$level + 1}]] {
            dict set rectangles [list $near [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
                [expr {$x1 + $grow}] [expr {$y1 + $grow}]] 1
        }
    }
}
if {$guarded == 0} {
    utl::warn FLW 191 "no net to guard"
}

# ----------------------------------------------------------------------------
#  Guard list
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set handle [open $::env(FILL_GUARD_OUTPUT) w]
puts $handle "# fill guard written by scripts/fill_guard.tcl from $::env(FILL_GUARD_SOURCE)"
puts $handle "# nets of the setup paths under +$::env(FILL_GUARD_SLACK) ns at the slow corner in $::env(FILL_GUARD_MODES) of $::env(FILL_GUARD_SDC),"
puts $handle "# every wire grown by $::env(FILL_GUARD_HALO) um on its own layer and the layers next to it"
puts $handle "# layer x0 y0 x1 y1, database units"
puts $handle "units [$block getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "nets $guarded"
foreach name $names {
    puts $handle "net $name"
}
foreach rectangle [lsort -dictionary [dict keys $rectangles]] {
    puts $handle $rectangle
}
puts $handle "end"
close $handle
utl::info FLW 192 "[dict size $rectangles] guard rectangles around $guarded nets"
