# ============================================================================
#  em_grid_shapes.tcl  Supply wires, via arrays and pins of a database
# ============================================================================

read_db $::env(EM_DB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(EM_SHAPES) w]

proc microns {shape} {
    global units
    return [format "%.4f %.4f %.4f %.4f" [expr {[$shape xMin] / $units}] [expr {[$shape yMin] / $units}] \
        [expr {[$shape xMax] / $units}] [expr {[$shape yMax] / $units}]]
}

# ----------------------------------------------------------------------------
#  Special wires and via arrays
# ----------------------------------------------------------------------------
# A via line holds its cut layer, the outline of its cuts and their count.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL em_grid: no net $name in $::env(EM_DB)"
        exit 1
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $out "wire $name [[$box getTechLayer] getName] [microns $box]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] x y
            set cuts {}
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] == 0} {
                    lappend cuts [$shape getTechLayer] [list [expr {[$shape xMin] + $x}] \
                        [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
                }
            }
            if {$cuts eq ""} {
                puts "FAIL em_grid: a via of $name at [microns $box] has no cut"
                exit 1
            }
            set layer [lindex $cuts 0]
            set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
            foreach {cut rect} $cuts {
                lassign $rect left bottom right top
                set x0 [expr {min($x0, $left)}]
                set y0 [expr {min($y0, $bottom)}]
                set x1 [expr {max($x1, $right)}]
                set y1 [expr {max($y1, $top)}]
            }
            puts $out [format "via %s %s %.4f %.4f %.4f %.4f %d" $name [$layer getName] \
                [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}] \
                [expr {[llength $cuts] / 2}]]
        }
    }

    # ------------------------------------------------------------------------
    #  Supply pins of cells and memories
    # ------------------------------------------------------------------------
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} continue
        set orient [$inst getOrient]
        lassign [$inst getOrigin] origin_x origin_y
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry isVia]} continue
                set layer [$geometry getTechLayer]
                if {[$layer getRoutingLevel] == 0} continue
                set x0 [$geometry xMin]; set y0 [$geometry yMin]
                set x1 [$geometry xMax]; set y1 [$geometry yMax]
                switch $orient {
                    R0     { }
                    MX     { lassign [list [expr {-$y1}] [expr {-$y0}]] y0 y1 }
                    MY     { lassign [list [expr {-$x1}] [expr {-$x0}]] x0 x1 }
                    R180   { lassign [list [expr {-$x1}] [expr {-$x0}] [expr {-$y1}] [expr {-$y0}]] x0 x1 y0 y1 }
                    default {
                        puts "FAIL em_grid: [$inst getName] has the orientation $orient"
                        exit 1
                    }
                }
                puts $out [format "pin %s %s %.4f %.4f %.4f %.4f" $name [$layer getName] \
                    [expr {($x0 + $origin_x) / $units}] [expr {($y0 + $origin_y) / $units}] \
                    [expr {($x1 + $origin_x) / $units}] [expr {($y1 + $origin_y) / $units}]]
            }
        }
    }
}
close $out
puts "shapes written to $::env(EM_SHAPES)"
