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
#  Fill guard
# ----------------------------------------------------------------------------
# The chip's filler keeps clear of the nofill shapes that the stream draws,
# so every fill shape that reaches into a rectangle of the same list on its
# own layer is removed.
if {[info exists ::env(FILL_GUARD)] && $::env(FILL_GUARD) ne ""} {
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

    set gone {}
    set rectangles 0
    set ended 0
    set handle [open $::env(FILL_GUARD)]
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -glob -- [lindex $words 0] {
            "" - "#*" - units - die - nets - net {
                continue
            }
            end {
                set ended 1
                continue
            }
        }
        if {[llength $words] != 5 || [lindex $words 0] ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
            utl::error FLW 185 "unknown line in $::env(FILL_GUARD): $line"
        }
        lassign $words layer x0 y0 x1 y1
        incr rectangles
        for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
            for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
                if {![dict exists $grid "$layer $x $y"]} {
                    continue
                }
                foreach fill [dict get $grid "$layer $x $y"] {
                    set box [$fill getRect]
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        dict set gone $fill 1
                    }
                }
            }
        }
    }
    close $handle
    if {!$ended} {
        utl::error FLW 187 "$::env(FILL_GUARD) ends early"
    }
    foreach fill [dict keys $gone] {
        odb::dbFill_destroy $fill
    }
    utl::info FLW 186 "[dict size $gone] fill shapes removed under $rectangles guard rectangles"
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
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
    }
}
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
