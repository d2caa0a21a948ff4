# ============================================================================
#  scan_stitch.tcl     Scan chains by placement, with lockup latches
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(PNR_DIR)/5_place_detail.odb
shift_paths_timed

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Scan flops and their clock trees
# ----------------------------------------------------------------------------
# A flop belongs to the tree of the clock port that its clock pin traces
# back to, through the clock gates.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $scan_clock_roots} {
        utl::error FLW 118 "[$inst getName] is clocked from '$root', which is no scan clock tree"
    }
    dict set flops [$inst getName] $root
}

# ----------------------------------------------------------------------------
#  Units that stay together
# ----------------------------------------------------------------------------
# The first stage of a reset synchronizer may feed nothing but the second,
# so each synchronizer enters its chain as one unit in stage order. Its
# first stage then never ends a chain.
set grouped {}
set units {}
foreach sync {u_rst_core u_rst_axi} {
    set stages {}
    foreach name [list $sync.u_sync.u_stage1 $sync.u_sync.u_stage2 \
                       $sync.stage3_reg $sync.stage4_reg $sync.stage5_reg] {
        if {[dict exists $flops $name]} {
            lappend stages $name
        }
    }
    if {[lrange $stages 0 1] ne [list $sync.u_sync.u_stage1 $sync.u_sync.u_stage2]} {
        utl::error FLW 119 "synchronizer $sync has no scan flops u_sync.u_stage1 and u_stage2"
    }
    lassign [center [$block findInst [lindex $stages 0]]] x y
    lappend units [list $stages $x $y [dict get $flops [lindex $stages 0]]]
    lappend grouped {*}$stages
}
dict for {name root} $flops {
    if {$name ni $grouped} {
        lassign [center [$block findInst $name]] x y
        lappend units [list [list $name] $x $y $root]
    }
}

# ----------------------------------------------------------------------------
#  Chains by region
# ----------------------------------------------------------------------------
# Units are cut into equal counts of flops, first by height into rows of
# regions and then by width, so every chain covers one compact region.
proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 0]]
    }
    return $count
}

proc split_even {units parts index} {
    set sorted [lsort -real -index $index $units]
    set total  [flop_count $sorted]
    set groups {}
    set group  {}
    set count  0
    foreach unit $sorted {
        lappend group $unit
        incr count [llength [lindex $unit 0]]
        if {[llength $groups] < $parts - 1 && $count >= round(double([llength $groups] + 1) * $total / $parts)} {
            lappend groups $group
            set group {}
        }
    }
    lappend groups $group
    return $groups
}

set chain_regions {}
foreach row [split_even $units $scan_chain_rows 2] {
    lappend chain_regions {*}[split_even $row [expr {$scan_chains / $scan_chain_rows}] 1]
}

# Serpentine through bands of the region, north through its west half and
# back south through its east half, so both ends of a chain lie at the
# south side, nearest the scan pins.
proc serpentine {units band north} {
    if {[llength $units] == 0} {
        return {}
    }
    set y0 [lindex [lsort -real -index 2 $units] 0 2]
    set keyed {}
    foreach unit $units {
        lassign $unit names x y
        set row [expr {int(($y - $y0) / $band)}]
        set key [expr {$row * 1.0e6 + ($row % 2 ? -$x : $x)}]
        lappend keyed [list [expr {$north ? $key : -$key}] $unit]
    }
    set ordered {}
    foreach item [lsort -real -index 0 $keyed] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

proc snake {units band} {
    set sorted [lsort -real -index 1 $units]
    set half [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $band 1] \
                   [serpentine [lrange $sorted $half end] $band 0]]
}

# ----------------------------------------------------------------------------
#  Stitching
# ----------------------------------------------------------------------------
proc driven_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst reference} {
    set box [$reference getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

set latch_master [[ord::get_db] findMaster $scan_lockup_cell]
set tie_master   [[ord::get_db] findMaster $scan_tie_cell]
set scan_enable  [[$block findBTerm scan_en] getNet]

set chain_report {}
set chain_index 0
foreach region $chain_regions {
    # Flops of the axi_clk tree first, then those of clk, so a chain passes
    # between the trees at most once.
    set order {}
    set segments {}
    foreach root $scan_clock_roots {
        set members {}
        foreach unit $region {
            if {[lindex $unit 3] eq $root} {
                lappend members $unit
            }
        }
        if {[llength $members] > 0} {
            set names {}
            foreach unit [snake $members $scan_band] {
                lappend names {*}[lindex $unit 0]
            }
            lappend segments [list $root $names]
        }
    }

    set scan_in  [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    set previous $scan_in
    set latches  {}
    set length   0
    foreach segment $segments {
        lassign $segment root names
        if {$previous ne $scan_in} {
            # Lockup latch, transparent while the launching clock is low, so
            # the next tree captures the old bit across any skew below half
            # a period.
            set name scan_lockup_$chain_index
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            place_near $latch $last_flop
            place_near $tie $last_flop
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$block findBTerm $last_root] getNet]
            [$latch findITerm RESET_B] connect [driven_net $tie $scan_tie_pin]
            set previous [driven_net $latch Q]
            lappend latches $name
            lappend order [list latch $name]
        }
        foreach name $names {
            set inst [$block findInst $name]
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [driven_net $inst Q]
            set last_flop $inst
            lappend order [list flop $name]
            incr length
        }
        set last_root $root
    }

    # The netlist ties each scan output low through a buffer. Buffer and tie
    # go, and the port joins the last flop, to get its own port buffer below.
    set port     [$block findBTerm "scan_out\[$chain_index\]"]
    set port_net [$port getNet]
    set buffer   [[$port_net getFirstOutput] getInst]
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 2} {
            foreach other [$net getITerms] {
                if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$other getInst]
                }
            }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $buffer
    $port disconnect
    odb::dbNet_destroy $port_net
    $port connect $previous

    lappend chain_report [list $chain_index $length [lindex $order 0 1] [lindex $order end 1] $latches $order]
    incr chain_index
}

# ----------------------------------------------------------------------------
#  Port buffers
# ----------------------------------------------------------------------------
# Every signal port meets a buffer of its own. buffer_ports passes over the
# inputs under case analysis, which get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

proc is_buffer {iterm} {
    return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$port getName] in $scan_clock_roots} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![is_buffer $iterm]} {
            set bare 1
        }
    }
    if {$bare} {
        utl::info FLW 115 "[$port getName]: buffer port_buffer_[$port getName]"
        set box [$port getBBox]
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_[$port getName] \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

# ----------------------------------------------------------------------------
#  Enable tree, long links and legal placement
# ----------------------------------------------------------------------------
# test_mode is held by case analysis in every mode, so repair passes its net
# by, while it reaches the test enable of every clock gate. It is freed for
# this repair alone, which gives it a buffer tree within the slew and fanout
# limits.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
connect_supply

# ----------------------------------------------------------------------------
#  Chain report
# ----------------------------------------------------------------------------
# One line per chain for the scan shift simulation, and the order of every
# chain from scan_in, flops and latches, in a file of its own. A latch adds
# no shift cycle.
set report [open $::env(PNR_DIR)/reports/6_scan_chains.rpt w]
puts $report [format "%-6s %-7s %-12s %-13s %-48s %-48s %s" \
    chain length scan_in scan_out first last latches]
set order_file [open $::env(PNR_DIR)/6_scan_chains.order w]
foreach chain $chain_report {
    lassign $chain index length first last latches order
    puts $report [format "%-6d %-7d %-12s %-13s %-48s %-48s %s" $index $length \
        "scan_in\[$index\]" "scan_out\[$index\]" $first $last [expr {[llength $latches] ? [join $latches ,] : "-"}]]
    puts $order_file "chain $index"
    foreach item $order {
        puts $order_file "  [lindex $item 0] [lindex $item 1]"
    }
}
close $order_file
close $report

stage_reports 6_scan_stitch
save_stage 6_scan_stitch
