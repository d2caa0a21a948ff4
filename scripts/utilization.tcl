# ============================================================================
#  utilization.tcl     Plan utilization of one stage's database
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

# ----------------------------------------------------------------------------
#  Bounds
# ----------------------------------------------------------------------------
# The figure is the standard-cell area plus the seven memories over the core
# less the 200 x 200 um keep-out. The floorplan is held to the 52% starting
# utilization of the specification, within half a point, because the core is
# made of whole rows and sites.
#
# After the floorplan the core is fixed and only the cells that the flow
# adds raise the figure. Scan flops and the reset tie cells follow from the
# netlist and add about 5 points. The later bound of 62% leaves 5 points
# (0.13 mm2, about a quarter of the synthesized logic) for repair buffers,
# the clock tree, lockup latches and hold cells. A flow that needs more is
# missing timing, and that is caught here rather than in the router.
set keepout_side      200.0
set memory_count      7
set floorplan_stage   1_floorplan
set floorplan_target  52.0
set floorplan_margin  0.5
set later_bound       62.0

# ----------------------------------------------------------------------------
#  Database
# ----------------------------------------------------------------------------
# CHECK_STAGE names a stage of the flow (1_floorplan to final). A DEF given
# in CHECK_DEF is read in its place and judged as the floorplan.
proc refuse {message} {
    puts "FAIL utilization: $message"
    exit 1
}

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "none given"}]
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    set stage  $floorplan_stage
    set source $::env(CHECK_DEF)
    puts "layout $layout, DEF $source"
    if {![file exists $source]} {
        refuse "$source is missing"
    }
    read_physical_views
    read_def $source
} else {
    if {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) eq ""} {
        refuse "no stage given in CHECK_STAGE"
    }
    set stage  $::env(CHECK_STAGE)
    set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
    set source $pnr_dir/$stage.odb
    puts "layout $layout, database $source"
    if {![file exists $source]} {
        refuse "$source is missing"
    }
    read_db $source
}
if {$stage eq $floorplan_stage} {
    set low  [expr {$floorplan_target - $floorplan_margin}]
    set bound [expr {$floorplan_target + $floorplan_margin}]
} else {
    set low  0.0
    set bound $later_bound
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    refuse "$source holds no design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Areas
# ----------------------------------------------------------------------------
# Filler cells are left out, since they only close the rows
set cell_count   0
set cell_area    0.0
set memory_area  0.0
set memories     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend memories [$inst getName]
        set memory_area [expr {$memory_area + $area}]
    } elseif {![$master isFiller]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $memories] != $memory_count} {
    refuse "[llength $memories] memories in $source, $memory_count expected"
}

set core [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= $keepout_side || $core_height <= $keepout_side} {
    refuse [format "core %.2f x %.2f um cannot hold the keep-out" $core_width $core_height]
}
set free_area   [expr {$core_width * $core_height - $keepout_side ** 2}]
set utilization [expr {100.0 * ($cell_area + $memory_area) / $free_area}]

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
puts [format "%-16s %s" stage $stage]
puts [format "%-16s %s" database $source]
puts [format "%-16s %8d %14.2f um2" "standard cells" $cell_count $cell_area]
puts [format "%-16s %8d %14.2f um2" memories [llength $memories] $memory_area]
puts [format "%-16s %8s %14.2f um2  (%.2f x %.2f um)" core "" [expr {$core_width * $core_height}] \
    $core_width $core_height]
puts [format "%-16s %8s %14.2f um2" "less keep-out" "" $free_area]
puts [format "%-16s %8s %14.2f %%    (bound %.2f %%)" utilization "" $utilization $bound]

if {$utilization > $bound || $utilization < $low} {
    refuse [format "%.2f %% is outside %.2f to %.2f %% at %s" $utilization $low $bound $stage]
}
puts [format "PASS utilization: %.2f %% within %.2f to %.2f %% at %s" $utilization $low $bound $stage]
