# ============================================================================
#  repair_origin.tcl   Repair cells by stage and cause
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

proc refuse {item message} {
    puts "FAIL $item: $message"
    exit 1
}

proc required {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        refuse repair_origin "$variable is not set"
    }
    return $::env($variable)
}

# ----------------------------------------------------------------------------
#  Stages, names and causes
# ----------------------------------------------------------------------------
set pnr_dir [required PNR_DIR]
set stages  [required PNR_STAGES]

set labels {
    1_floorplan fp  2_scan scan  3_pdn pdn  4_place_global gpl  5_place_detail dpl
    6_scan_stitch stitch  7_cts cts  8_route_global grt  9_route_detail drt
    10_eco eco  11_fill fill
}
proc label {stage} {
    return [expr {[dict exists $::labels $stage] ? [dict get $::labels $stage] : $stage}]
}

# OpenROAD names a repair cell after its reason with a counter appended.
# repair_design calls every repeater on a wire segment wire, whether the
# segment broke the slew, the capacitance or a length limit, so the three
# share one cause. The flow's own insert_buffer calls take the given name
# with a counter appended.
set name_rules {
    {^fanout\d+$}          repair_design  fanout
    {^gain\d+$}            repair_design  fanout
    {^wire\d+$}            repair_design  slew_cap
    {^load_slew\d+$}       repair_design  slew_cap
    {^max_cap\d+$}         repair_design  slew_cap
    {^max_length\d+$}      repair_design  slew_cap
    {^place\d+$}           gpl_rebuffer   unrecorded
    {^(input|output)\d+$}  buffer_ports   port
    {^rebuffer\d+$}        repair_setup   setup
    {^split\d+$}           repair_setup   setup
    {^hold\d+$}            repair_hold    hold
    {^port_buffer_}        flow           port
    {^eco_slew_}           flow           slew_cap
    {^eco_hold_}           flow           hold
    {^eco_weak_}           flow           setup
}

set causes {
    fanout       "fanout limit"
    slew_cap     "slew or capacitance"
    setup        "setup"
    hold         "hold"
    port         "port buffer"
    unrecorded   "not recorded (gpl rebuffer)"
    unattributed "unattributed"
}

# Cells that the flow adds for other reasons, by name or by master
set other_rules {
    name   {^spare_}                              spares
    name   {^(clkbuf_|clkload|delaybuf_)}         clock_tree
    name   {^(tree_balance_|clock_advance_|clock_tap_)} clock_balance
    name   {^clone\d+$}                           clones
    master {^sg13g2_tie}                          ties
    master {^sg13g2_antenna}                      antenna
    master {^sg13g2_dllrq}                        lockup
    master {^sg13g2_(buf_|inv_|dlygate)}          unattributed
}

set others {
    clock_tree    "clock tree buffers"
    clock_balance "clock balance and advance"
    clones        "gate clones (setup)"
    ties          "tie cells"
    antenna       "antenna diodes"
    lockup        "lockup latches"
    spares        "spare cells"
    logic         "other cells"
}

proc classify {name master} {
    foreach {pattern family cause} $::name_rules {
        if {[regexp $pattern $name]} {
            return [list repair $family $cause]
        }
    }
    foreach {field pattern kind} $::other_rules {
        set value [expr {$field eq "name" ? $name : $master}]
        if {[regexp $pattern $value]} {
            if {$kind eq "unattributed"} {
                return [list repair none unattributed]
            }
            return [list other none $kind]
        }
    }
    return [list other none logic]
}

# ----------------------------------------------------------------------------
#  Cell count of cell-kinds for the final database
# ----------------------------------------------------------------------------
set kinds_count ""
foreach line [split [required CELL_KINDS] \n] {
    regexp {^repair_buffers\s+(\d+)\s*$} $line -> kinds_count
}
if {$kinds_count eq ""} {
    refuse cell_kinds "no repair_buffers line in the cell-kinds output"
}

# ----------------------------------------------------------------------------
#  Netlist that the floorplan read
# ----------------------------------------------------------------------------
# The stamp of the floorplan ends with the hash of its input netlist
set netlist [required PNR_NETLIST]
set stamp   $pnr_dir/[lindex $stages 0].sha1
foreach file [list $netlist $stamp] {
    if {![file exists $file]} {
        refuse repair_origin "$file is missing"
    }
}
set handle [open $stamp]
set stamped [lindex [split [string trim [read $handle]] \n] end 0]
close $handle
set hashed [lindex [exec sha1sum $netlist] 0]
if {$hashed ne $stamped} {
    refuse netlist "$netlist is not the netlist that [lindex $stages 0] read ($hashed, stamp $stamped)"
}

# Escaped Verilog names keep their backslash in front and the database
# escapes the brackets, so both are compared without backslashes.
set previous {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell name] && $cell ni $macro_cells} {
        dict set previous [string map {\\ {}} $name] 0
    }
}
close $handle
if {[dict size $previous] == 0} {
    refuse netlist "no cell instance read from $netlist"
}
set netlist_cells [dict size $previous]

# ----------------------------------------------------------------------------
#  Placement rebuffer trees
# ----------------------------------------------------------------------------
# A tree runs from a driver that is no placement rebuffer through every
# rebuffer below it. Its loads are the pins that the driver would have
# driven without the tree.
proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_placement_buffer {inst} {
    return [regexp {^place\d+$} [$inst getName]]
}

proc tree_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set loads [llength [lmap bterm [$net getBTerms] {
        expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}
    }]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_placement_buffer $inst]} {
            incr loads [tree_loads [signal_output $inst]]
        } else {
            incr loads
        }
    }
    return $loads
}

proc tree_root {inst} {
    set net [signal_input $inst]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_placement_buffer [$driver getInst]]} {
            return $net
        }
        set net [signal_input [$driver getInst]]
    }
    return NULL
}

# ----------------------------------------------------------------------------
#  Stage databases
# ----------------------------------------------------------------------------
# A cell belongs to the stage after which it first stands in every database
# up to the final one. The final database is written by the last stage.
set steps [concat $stages final]
set born   {}
set added  {}
set trees  {}
dict for {name unused} $previous {
    dict set born $name 0
}

set first_stage 1
foreach step $steps {
    set stage [expr {$step eq "final" ? [lindex $stages end] : $step}]
    set file $pnr_dir/$step.odb
    if {![file exists $file]} {
        refuse repair_origin "$file is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]

    set current {}
    set next_born {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} {
            continue
        }
        set key [$inst getName]
        set earlier [expr {$first_stage ? [string map {\\ {}} $key] : $key}]
        dict set current $key [$master getName]
        if {[dict exists $previous $earlier]} {
            dict set next_born $key [dict get $born $earlier]
            continue
        }
        dict set next_born $key $stage
        dict lappend added $stage $key
        if {[is_placement_buffer $inst]} {
            set root [tree_root $inst]
            if {$root eq "NULL"} {
                refuse trees "$key in $file has no driver"
            }
            set tree [list $stage [$root getName]]
            if {![dict exists $trees root $tree]} {
                dict set trees root $tree [tree_loads $root]
            }
            dict set trees buffer $key $tree
        }
    }
    odb::dbDatabase_destroy $db

    set previous $current
    set born $next_born
    set first_stage 0
}
set final $previous

# ----------------------------------------------------------------------------
#  Final cells by cause and stage
# ----------------------------------------------------------------------------
set count {}
set kind_count {}
set netlist_kept 0
dict for {name stage} $born {
    lassign [classify $name [dict get $final $name]] group family cause
    if {$stage eq 0} {
        incr netlist_kept

        # cell-kinds would count a netlist cell with a repair name among the
        # repair cells, so it stands as unattributed.
        if {$group eq "repair" && $cause ne "unattributed"} {
            dict incr count [list unattributed netlist]
        }
        continue
    }
    if {$group eq "repair"} {
        dict incr count [list $cause $stage]
    } else {
        dict incr kind_count [list $cause $stage]
    }
}

proc table {title rows counts columns} {
    set header [format "%-30s" $title]
    foreach column $columns {
        append header [format " %6s" [label $column]]
    }
    puts "$header  total"
    set sums {}
    set grand 0
    foreach {key text} $rows {
        set line [format "%-30s" $text]
        set row 0
        foreach column $columns {
            set value [expr {[dict exists $counts [list $key $column]] ? [dict get $counts [list $key $column]] : 0}]
            append line [format " %6d" $value]
            incr row $value
            dict incr sums $column $value
        }
        puts [format "%s %6d" $line $row]
        incr grand $row
    }
    set line [format "%-30s" total]
    foreach column $columns {
        append line [format " %6d" [dict get $sums $column]]
    }
    puts [format "%s %6d" $line $grand]
    return $grand
}

puts "Repair cells of $pnr_dir/final.odb by cause and by the stage that added them\n"
set columns $stages
if {[dict exists $count [list unattributed netlist]]} {
    set columns [concat netlist $stages]
}
set total [table cause $causes $count $columns]

set unattributed 0
dict for {key value} $count {
    if {[lindex $key 0] eq "unattributed"} {
        incr unattributed $value
    }
}
set attributed [expr {$total - $unattributed}]
set failures {}
puts ""
puts [format "%-30s %6d" "cell-kinds repair_buffers" $kinds_count]
puts [format "%-30s %6d" "attributed in the table" $attributed]
if {$attributed != $kinds_count} {
    lappend failures [list cell_kinds "the table holds $attributed repair cells, cell-kinds counts $kinds_count"]
}
if {$unattributed > 0} {
    lappend failures [list unattributed "$unattributed repair cells match no name of the flow or of OpenROAD"]
}

# ----------------------------------------------------------------------------
#  Placement rebuffer trees by their loads
# ----------------------------------------------------------------------------
# Timing-driven global placement strips every buffer tree and builds it
# again for setup within the fanout, slew and capacitance limits in one
# pass. It names every buffer place<N> and records no reason, so a tree is
# only sorted by whether its driver alone would break the fanout limit.
set liberty [lindex $corner_libs(slow) 0]
set handle [open $liberty]
set fanout_limit ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*default_max_fanout\s*:\s*([\d.]+)} $line -> fanout_limit]} {
        break
    }
}
close $handle
if {$fanout_limit eq ""} {
    refuse trees "no default_max_fanout in $liberty"
}

set tree_count {}
set tree_seen {}
if {[dict exists $trees buffer]} {
    dict for {name root} [dict get $trees buffer] {
        if {![dict exists $born $name]} {
            continue
        }
        set loads [dict get $trees root $root]
        set side [expr {$loads > $fanout_limit ? "over" : "within"}]
        dict incr tree_count [list $side buffers]
        if {![dict exists $tree_seen $root]} {
            dict set tree_seen $root 1
            dict incr tree_count [list $side trees]
        }
    }
}
puts "\nThe placement rebuffer records no cause per buffer. A tree whose driver"
puts "alone breaks the fanout limit needs buffers for fanout whatever else they"
puts "do, and a tree within the limit was built for slew, capacitance or setup.\n"
puts [format "%-30s %6s %8s" loads trees buffers]
foreach side {over within} text [list "over the fanout limit ($fanout_limit)" "within the fanout limit"] {
    set trees_here [expr {[dict exists $tree_count [list $side trees]] ? [dict get $tree_count [list $side trees]] : 0}]
    set buffers_here [expr {[dict exists $tree_count [list $side buffers]] ? [dict get $tree_count [list $side buffers]] : 0}]
    puts [format "%-30s %6d %8d" $text $trees_here $buffers_here]
}

# ----------------------------------------------------------------------------
#  Stage logs against the databases
# ----------------------------------------------------------------------------
# Each repair command logs how many cells it inserted. repair_design does
# not split its count by cause, so the log confirms the stage and the
# command, and the name gives the cause. A placement rebuffer replaces every
# buffer tree, those of an earlier repair_design included. Buffers removed
# by setup repair, or with the rebuffer chains that the flow takes out, may
# come from any command, so they widen the match.
set log_rules {
    {\[INFO RSZ-00(?:38|48|55)\] Inserted (\d+) buffers in}   repair_design
    {\[INFO RSZ-0027\] Inserted (\d+) \S+ input buffers}       buffer_ports
    {\[INFO RSZ-0028\] Inserted (\d+) \S+ output buffers}      buffer_ports
    {\[INFO RSZ-0040\] Inserted (\d+) buffers\.}               repair_setup
    {\[INFO RSZ-0045\] Inserted (\d+) buffers, \d+ to split}   repair_setup
    {\[INFO RSZ-0032\] Inserted (\d+) hold buffers}            repair_hold
}
set families {repair_design gpl_rebuffer buffer_ports repair_setup repair_hold}

puts "\nRepair commands in the stage logs against the cells each stage added\n"
puts [format "%-16s %-14s %8s %8s %8s" stage command logged added kept]
foreach stage $stages {
    set log $pnr_dir/logs/$stage.log
    if {![file exists $log]} {
        refuse logs "$log is missing"
    }
    set logged {}
    set removed 0
    set table_open 0
    set handle [open $log]
    while {[gets $handle line] >= 0} {
        foreach {pattern family} $log_rules {
            if {[regexp $pattern $line -> value]} {
                dict incr logged $family $value
            }
        }
        if {[regexp {\[INFO RSZ-00(?:59|26)\] Removed (\d+) buffers} $line -> value]} {
            incr removed $value
        }
        if {[regexp {^\s*Iter\s*\|\s*Area\s*\|\s*Removed\s*\|\s*Inserted} $line]} {
            set table_open 1
        } elseif {$table_open && [regexp {^\s*final\s*\|\s*[-+.\d]+%\s*\|\s*\d+\s*\|\s*(\d+)\s*\|} $line -> value]} {
            set table_open 0
            dict set logged gpl_rebuffer $value
            dict set logged repair_design 0
        }
    }
    close $handle

    set stage_added {}
    set stage_final {}
    if {[dict exists $added $stage]} {
        foreach name [dict get $added $stage] {
            lassign [classify $name {}] group family cause
            if {$family ni $families} {
                continue
            }
            dict incr stage_added $family
            if {[dict exists $born $name] && [dict get $born $name] eq $stage} {
                dict incr stage_final $family
            }
        }
    }
    foreach family $families {
        set log_value   [expr {[dict exists $logged $family] ? [dict get $logged $family] : 0}]
        set added_value [expr {[dict exists $stage_added $family] ? [dict get $stage_added $family] : 0}]
        set final_value [expr {[dict exists $stage_final $family] ? [dict get $stage_final $family] : 0}]
        if {$log_value == 0 && $added_value == 0} {
            continue
        }
        puts [format "%-16s %-14s %8d %8d %8d" $stage $family $log_value $added_value $final_value]
        if {$added_value > $log_value || $added_value < $log_value - $removed} {
            lappend failures [list logs "$stage logs $log_value cells of $family, its database adds $added_value"]
        }
    }
}

# ----------------------------------------------------------------------------
#  Other cells that the flow added
# ----------------------------------------------------------------------------
puts "\nOther cells in the final database by the stage that added them\n"
table kind $others $kind_count $stages
puts ""
puts [format "%-30s %6d" "netlist standard cells" $netlist_cells]
puts [format "%-30s %6d" "netlist cells kept to final" $netlist_kept]

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------
puts ""
foreach failure $failures {
    puts "FAIL [lindex $failure 0]: [lindex $failure 1]"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS repair_origin: $attributed repair cells attributed by stage, $kinds_count counted by cell-kinds"
