# ============================================================================
#  common.tcl          Kit views, corners and settings for every stage
# ============================================================================

set design        wombat_ppe
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
#  Kit views
# ----------------------------------------------------------------------------
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set macro_cells   {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

set corners       {slow fast}
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $macro_cells {
    lappend corner_libs(slow) $sram_dir/lib/${cell}_slow_1p08V_125C.lib
    lappend corner_libs(fast) $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}

# Cells that repair may not choose
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
#  Layers
# ----------------------------------------------------------------------------
set signal_layers {Metal2 Metal5}
set clock_layers  {Metal2 Metal5}
set pin_layer_hor Metal3
set pin_layer_ver Metal2
set supply_pin_layer TopMetal1

# Wire parasitics per RC corner, fitted to the sign-off extraction of a
# routed build (make rc-table)
set rc_table [file join [file dirname [info script]] rc_table.tcl]

# Preferred grid of the cells: 0.48 um across, 0.42 um up, on every
# routing layer below TopMetal1.
set track_pitch_x 0.48
set track_pitch_y 0.42

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------
set die_aspect        1.25
set start_utilization 0.52
set core_margin       10.08
set keepout_size      200.0
set channel_min       30.0
set macro_halo        4.0
set pin_window_gap    20.0

# Horizontal tracks that one micron of channel height offers to signals,
# Metal3 and Metal5 at 0.42 um with about half of Metal3 and four fifths
# of Metal5 usable after pin access and vias.
set channel_tracks_per_um [expr {0.5 / 0.42 + 0.8 / 0.42}]

# Capture flops and drivers at a pin edge take rows of their own.
set channel_cell_rows 4

# Placement of each memory: instance, side, orientation
set macro_plan {
    tbl0   south-west  FS
    tbl1   south-east  FS
    prog0  west        FS
    prog1  west        N
    hdr0   north-west  N
    hdr1   north       N
    scr    east        N
}

set pin_groups {
    west   {hdr_*}
    east   {desc_*}
    south  {s_axi_* bist_* irq clk axi_clk rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
set scan_chains 8
set scan_chain_rows   2
set scan_band         20.0
set scan_clock_roots  {axi_clk clk}
set scan_lockup_cell  sg13g2_dllrq_1
set scan_tie_cell     sg13g2_tiehi
set scan_tie_pin      L_HI
set port_buffer       sg13g2_buf_4

# ----------------------------------------------------------------------------
#  Power grid
# ----------------------------------------------------------------------------
set rail_width        0.44
set top_strap_width   2.2
set top_strap_pitch   75.6
set top_strap_offset  13.6
set macro_strap_width 3.0
set macro_strap_pitch 30.0
set macro_strap_inset 6.0

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
set place_density     0.62

# Share of each layer kept from the trial global route after placement
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree as well
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100

# Memory clock pins leave the tree about 0.6 ns ahead of the flops' mean
set macro_clock_pins      {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set macro_clock_advance   0.60
set macro_clock_buffer    sg13g2_buf_8
set macro_clock_sizes     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set macro_clock_guess     0.15
set macro_clock_wire      0.0003
set macro_clock_tolerance 0.05
set macro_tap_reach       700.0
set macro_repeater_sizes  {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# The derivative hangs each memory on a repeater at its tap and splits tree
# nets instead of stepping them to buf_4 (flow/cts.tcl). The tile keeps the
# tree of release 1.4.
set macro_tap_repeater 0
set clock_split        0
foreach {name variable} {MACRO_TAP_REPEATER macro_tap_repeater CLOCK_SPLIT clock_split} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

# Buffers at the root of the shorter tree. Delay cells would balance the
# slow corner only, since they speed up less than the tree's buffers at the
# fast one.
set balance_buffer sg13g2_buf_2
set balance_steps  24
set balance_pitch  4.0
set balance_offset 12.0
set tree_balance_tolerance 0.05

# Repair aims at the 125 MHz grade's target of 0.10 ns and the 0.12 ns by
# which the flow's setup slack read above the ECO stage's extracted figure
# at 8.0 ns (run 19: +0.21 ns at global route, +0.093 ns extracted). The
# 115 MHz grade then has 0.695 ns more on every path.
# The chip's metal fill is kept off the critical wires by no-fill markers in
# the GDS, not by margin: at 0.65 ns, repair after the tree strung 45
# buffers on one path that it could not meet and left it at -0.65 ns (run 13).
# The derivative, closed at 115 MHz, takes its own margin from SETUP_MARGIN,
# its target plus its own residual.
set setup_margin 0.22
set hold_margin  0.03

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------
# At the fitted table, sign-off's maximum RC reads up to 1.29 times the
# global route's load and slew on the nets at half their limit or more (99th
# percentile of route-load-ratio on run 7's databases), so repair keeps 25%
# in hand and the ECO stage mends the rest.
set route_slew_margin    25
set route_cap_margin     25
foreach {name variable} {ROUTE_SLEW_MARGIN route_slew_margin ROUTE_CAP_MARGIN route_cap_margin SETUP_MARGIN setup_margin} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
set antenna_diode        sg13g2_antennanp
set antenna_iterations   5
set antenna_ratio_margin 30
set route_repair_rounds  3

# Plain fill only, since the decap cells break M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
#  ECO at sign-off parasitics
# ----------------------------------------------------------------------------
# The kit's extraction rules are nominal. Sign-off scales capacitance by
# 1.12 at maximum RC and 0.88 at minimum RC, the spread of the kit's other
# rule sets, and so does the ECO.
set rc_rules         $platform_dir/IHP_rcx_patterns.rules
set rc_scale(slow)   1.12
set rc_scale(fast)   0.88

# The ECO repairs at parasitics extracted as at sign-off, so its margins
# only cover the nets that it routes again.
set eco_slew_margin  5
set eco_cap_margin   5
set eco_setup_margin 0.02
set eco_hold_margin  0.01
set eco_hold_cell    sg13g2_dlygate4sd3_1
set eco_slew_buffer  sg13g2_buf_4

# Slow-corner setup target of both ECO stages, by the speed grade that the
# SDC names. The 125 MHz grade is planned at +0.10 ns without fill.
set eco_setup_targets {
    115  0.35
    125  0.10
}

# ----------------------------------------------------------------------------
#  Procedures
# ----------------------------------------------------------------------------
proc read_timing_views {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach cell $::macro_cells {
        read_lef $::sram_dir/lef/$cell.lef
    }
}

# A constraint that matches nothing stops the stage, so that a renamed
# port or register cannot drop a budget unnoticed.
proc set_timing_context {} {
    tee -variable sdc_messages -quiet [list read_sdc $::env(PNR_SDC)]
    foreach line [split $sdc_messages \n] {
        if {[string match -nocase "*not found*" $line]} {
            utl::error FLW 110 "constraint matches nothing: $line"
        }
    }
    source $::rc_table
    set_dont_use $::dont_use_cells
}

# Read once the SDC is, since the grade comes from it
proc eco_setup_target {} {
    if {![info exists ::speed_grade] || ![dict exists $::eco_setup_targets $::speed_grade]} {
        utl::error FLW 116 "no ECO setup target for the speed grade of $::env(PNR_SDC)"
    }
    set target [dict get $::eco_setup_targets $::speed_grade]
    utl::info FLW 117 "setup target at slow $target ns, $::speed_grade MHz grade"
    return $target
}

# The functional mode holds scan_en low, which would leave the shift paths
# without hold repair, so the flow frees the enable. Its own fanout tree is
# static in the functional mode and timed by the shift mode's 40 ns clock,
# so it is kept out of repair at the core period.
proc shift_paths_timed {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

proc load_stage {odb} {
    read_db $odb
    read_timing_views
    set_timing_context
}

proc save_stage {name} {
    write_db $::env(PNR_DIR)/$name.odb
}

# Memory instances are found by their wrapper name, whatever the
# hierarchy divider of the netlist.
proc macro_instance {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 101 "expected one macro in $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc keepout_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set die [[ord::get_db_block] getDieArea]
    set size [ord::microns_to_dbu $::keepout_size]
    return [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$die xMax] [$die yMax]]
}

# ----------------------------------------------------------------------------
#  Pin windows
# ----------------------------------------------------------------------------
# Each window lies between the macros that bound its edge, or between the
# scratch bank and the keep-out, less the gap at both ends.
proc pin_windows {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach wrapper {prog1 hdr0 scr tbl0 tbl1} {
        set box [[macro_instance u_$wrapper] getBBox]
        foreach side {xMin yMin xMax yMax} {
            set edge($wrapper,$side) [expr {double([$box $side]) / $dbu}]
        }
    }
    set keepout_y [expr {double([lindex [keepout_box] 1]) / $dbu}]
    return [dict create \
        west  [list [expr {$edge(prog1,yMax) + $::pin_window_gap}] [expr {$edge(hdr0,yMin) - $::pin_window_gap}]] \
        east  [list [expr {$edge(scr,yMax) + $::pin_window_gap}] [expr {$keepout_y - $::pin_window_gap}]] \
        south [list [expr {$edge(tbl0,xMax) + $::pin_window_gap}] [expr {$edge(tbl1,xMin) - $::pin_window_gap}]]]
}

proc constrain_pins {windows {inset {}}} {
    set edges {west left east right south bottom}
    foreach {side patterns} $::pin_groups {
        lassign [dict get $windows $side] lo hi
        if {[dict exists $inset $side]} {
            set lo [expr {$lo + [dict get $inset $side]}]
            set hi [expr {$hi - [dict get $inset $side]}]
        }
        set_io_pin_constraint -pin_names [get_ports $patterns] \
            -region [format "%s:%.2f-%.2f" [dict get $edges $side] $lo $hi]
    }
}

# Widest distance by which a pin's shape passes its window, and half the
# widest pin along the edge
proc pin_overhang {side lo hi} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set worst 0.0
    set half 0.0
    foreach port [get_ports [dict get $::pin_groups $side]] {
        set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
        if {$side eq "south"} {
            lassign [list [$box xMin] [$box xMax]] low high
        } else {
            lassign [list [$box yMin] [$box yMax]] low high
        }
        set worst [expr {max($worst, $lo - double($low) / $dbu, double($high) / $dbu - $hi)}]
        set half  [expr {max($half, double($high - $low) / $dbu / 2)}]
    }
    return [list $worst $half]
}

# The placer keeps each pin's centre inside its window, so a pin's shape can
# pass the window's end by up to half its width. Such a window is narrowed
# at both ends by half the pin width and the pins are placed again.
proc place_pins_in_windows {} {
    place_pins -hor_layers $::pin_layer_hor -ver_layers $::pin_layer_ver -min_distance 2 -min_distance_in_tracks
    set windows [pin_windows]
    set inset {}
    dict for {side window} $windows {
        lassign [pin_overhang $side {*}$window] overhang half
        if {$overhang > 1e-6} {
            dict set inset $side $half
            utl::info FLW 106 [format "%s pins pass their window by %.2f um and are placed again %.2f um inside it" \
                $side $overhang $half]
        }
    }
    if {[dict size $inset] == 0} {
        return
    }
    clear_io_pin_constraints
    constrain_pins $windows $inset
    place_pins -hor_layers $::pin_layer_hor -ver_layers $::pin_layer_ver -min_distance 2 -min_distance_in_tracks
    dict for {side window} $windows {
        if {[lindex [pin_overhang $side {*}$window] 0] > 1e-6} {
            utl::error FLW 107 "$side pins still pass their window"
        }
    }
}

proc plan_utilization {} {
    set block [ord::get_db_block]
    set cell_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set size [ord::microns_to_dbu $::keepout_size]
    set free [expr {double([$core dx]) * [$core dy] - double($size) * $size}]
    return [expr {100.0 * $cell_area / $free}]
}

# New buffers and tie cells come without supply connections
proc connect_supply {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 111 "$open supply pins are unconnected"
    }
}

proc check_grid {args} {
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net {*}$args]} {
            utl::error FLW 112 "supply net $net is not connected throughout"
        }
    }
}

# Setup repair can string dozens of rebuffer cells in series on a short net
# that it then fails to meet (47 on one path of run 13, which read -0.65 ns
# once they were legal). Such chains are taken out again, and the path is
# repaired by sizing alone.
set rebuffer_chain_limit 4

proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set input [[[$inst findITerm A] getNet] getFirstOutput]
        if {$input ne "NULL" && [string match rebuffer* [[$input getInst] getName]]} {
            continue
        }

        # Follow the chain from its first buffer
        set chain [list [$inst getName]]
        set current $inst
        while 1 {
            set loads {}
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
                break
            }
            set current [[lindex $loads 0] getInst]
            lappend chain [$current getName]
        }
        if {[llength $chain] >= $::rebuffer_chain_limit} {
            lappend chains $chain
        }
    }

    set names [concat {*}$chains]
    utl::info FLW 136 "[llength $chains] rebuffer chains of $::rebuffer_chain_limit or more, [llength $names] buffers removed"
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    return [llength $names]
}

# Scan data and enable pins stay open until the chains are stitched, so
# they are counted apart from the other unconstrained endpoints.
proc unconstrained_endpoints {} {
    tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints}
    set scan 0
    set other {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> pin]} {
            continue
        }
        if {[regexp {/(SCD|SCE)$} $pin]} {
            incr scan
        } else {
            lappend other $pin
        }
    }
    return [list $scan $other]
}

# Parasitics come from placement unless a routed stage has already
# annotated its own (global_routing or extracted).
proc stage_reports {name {parasitics placement}} {
    set file $::env(PNR_DIR)/reports/$name.rpt
    file mkdir [file dirname $file]

    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
    lassign [unconstrained_endpoints] scan_pins other_pins
    set report [open $file w]
    puts $report "stage $name"
    puts $report [format "plan_utilization_pct %.2f" [plan_utilization]]
    puts $report "unconstrained_scan_pins $scan_pins"
    puts $report "unconstrained_other [llength $other_pins] [lrange $other_pins 0 19]"
    puts $report "max_slew_violations [sta::max_slew_violation_count]"
    puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
    close $report

    foreach command {
        report_design_area
        report_wns
        report_tns
        {report_worst_slack -max}
        {report_worst_slack -min}
        {report_check_types -max_slew -max_capacitance -max_fanout}
        {report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3}
    } {
        tee -append -file $file -quiet $command
    }
    write_def $::env(PNR_DIR)/$name.def
}
