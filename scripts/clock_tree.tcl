# ============================================================================
#  clock_tree.tcl      Insertion delay, memory advance and tree balance
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

# ----------------------------------------------------------------------------
#  Limits
# ----------------------------------------------------------------------------
# The chip balances one tree to the tile's insertion delay and keeps the
# clk and axi_clk pins within 150 ps of each other. The mean arrivals of the
# tile's two trees are held to the same 150 ps, so that either figure can
# stand for the tile within the skew that the pins are already allowed.
set insertion_limit   2.7
set balance_limit     0.150
set clocks            {clk axi_clk}
set memory_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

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

proc refuse {message} {
    puts "FAIL clock_tree: $message"
    exit 1
}

# ----------------------------------------------------------------------------
#  Database and slow corner
# ----------------------------------------------------------------------------
# CHECK_STAGE names a stage of the flow from the clock tree on (7_cts,
# final). A DEF given in CHECK_DEF is read in its place.
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "none given"}]
set sdc [file join [file dirname [info script]] .. constraints wombat_ppe_func.sdc]
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    set source $::env(CHECK_DEF)
    puts "layout $layout, DEF $source, constraints [file tail $sdc]"
    if {![file exists $source]} {
        refuse "$source is missing"
    }
    read_physical_views
    read_def $source
} else {
    if {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) eq ""} {
        refuse "no stage given in CHECK_STAGE"
    }
    set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
    set source $pnr_dir/$::env(CHECK_STAGE).odb
    puts "layout $layout, database $source, constraints [file tail $sdc]"
    if {![file exists $source]} {
        refuse "$source is missing"
    }
    read_db $source
}

# One corner only, so that no arrival mixes the slow and fast views
foreach library $corner_libs(slow) {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $sdc
source $rc_table
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]
    file mkdir $work
    # The kit's extraction rules are nominal. The slow corner takes 12% more
    # capacitance and nominal resistance, as the sign-off's maximum RC does.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    adjust_rc -cc_factor $rc_scale(slow) -gndc_factor $rc_scale(slow)
    set spef $work/clock_tree_[file rootname [file tail $source]].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires, capacitance scaled by $rc_scale(slow)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "database $source, slow corner, parasitics $parasitics"

# ----------------------------------------------------------------------------
#  Register arrivals
# ----------------------------------------------------------------------------
proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
        return ""
    }
    return $time
}

# Memories are registers to the timer, but they are judged apart
proc on_memory {pin} {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    return [expr {$master ne "NULL" && [$master isBlock]}]
}

set clocked {}
set idle_spares {}
puts ""
puts [format "%-10s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns spread_ns]
foreach clock $clocks {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[on_memory $pin]} {
            continue
        }
        set time [arrival $pin]
        # A spare flop's clock gate holds its enable low until an ECO uses it
        if {$time eq "" || [string is double -strict $time] && abs($time) > 1e6} {
            if {[string match spare_* [get_full_name $pin]]} {
                dict set idle_spares [get_full_name $pin] 1
                continue
            }
            refuse "no arrival at [get_full_name $pin]"
        }
        lappend times $time
        dict set clocked [get_full_name $pin] 1
    }
    if {[llength $times] == 0} {
        refuse "no register is clocked by $clock"
    }
    set low($clock)  [tcl::mathfunc::min {*}$times]
    set high($clock) [tcl::mathfunc::max {*}$times]
    set mean($clock) [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    puts [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f" $clock [llength $times] $low($clock) $mean($clock) \
        $high($clock) [expr {$high($clock) - $low($clock)}]]
}
puts "spare flops behind their held clock gates, not counted: [dict size $idle_spares]"


# ----------------------------------------------------------------------------
#  Memory clock pins
# ----------------------------------------------------------------------------
# The advance is the mean arrival at the clk registers less the arrival at
# the memory pin.
set memory_times {}
set unclocked {}
puts ""
puts [format "%-36s %9s %9s" "memory clock pin" arrival_ns advance_ns]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni $memory_clock_pins} {
            continue
        }
        set name "[$inst getName]/$pin_name"
        set time [arrival [get_pins $name]]
        if {$time eq "" || [llength [get_property [get_pins $name] clocks]] == 0} {
            lappend unclocked $name
            puts [format "%-36s %9s %9s" $name - -]
            continue
        }
        lappend memory_times $time
        puts [format "%-36s %9.3f %9.3f" $name $time [expr {$mean(clk) - $time}]]
    }
}
puts ""

# ----------------------------------------------------------------------------
#  Verdicts
# ----------------------------------------------------------------------------
foreach clock $clocks {
    set latest $high($clock)
    if {$clock eq "clk" && [llength $memory_times] > 0} {
        set latest [tcl::mathfunc::max $latest {*}$memory_times]
    }
    verdict [expr {$latest < $insertion_limit}] insertion_$clock \
        [format "latest arrival %.3f ns, limit %.1f ns" $latest $insertion_limit]
}

set unreached {}
foreach pin [all_registers -clock_pins] {
    if {![on_memory $pin] && ![dict exists $clocked [get_full_name $pin]] &&
        ![dict exists $idle_spares [get_full_name $pin]]} {
        lappend unreached [get_full_name $pin]
    }
}
set shown [expr {[llength $unreached] ? ": [join [lrange $unreached 0 4] {, }]" : ""}]
verdict [expr {[llength $unreached] == 0}] registers_clocked \
    "[dict size $clocked] registers on the trees, [llength $unreached] on neither$shown"

set gap [expr {$mean(clk) - $mean(axi_clk)}]
verdict [expr {abs($gap) <= $balance_limit}] balance \
    [format "clk mean %.3f ns, axi_clk mean %.3f ns, apart %.3f ns, limit %.3f ns" \
        $mean(clk) $mean(axi_clk) $gap $balance_limit]

# A tile without a clocked memory pin has lost its memories or their clock
if {[llength $memory_times] > 0} {
    set advance_low  [expr {$mean(clk) - [tcl::mathfunc::max {*}$memory_times]}]
    set advance_high [expr {$mean(clk) - [tcl::mathfunc::min {*}$memory_times]}]
    set advance_text [format "%d pins advanced %.3f to %.3f ns" [llength $memory_times] $advance_low $advance_high]
} else {
    set advance_text "no memory clock pin on a tree"
}
set shown [expr {[llength $unclocked] ? [join $unclocked {, }] : "none"}]
verdict [expr {[llength $memory_times] > 0 && [llength $unclocked] == 0}] memory_clocks \
    "$advance_text, unclocked: $shown"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
