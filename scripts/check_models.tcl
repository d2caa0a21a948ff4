# ============================================================================
#  check_models.tcl    Timing model against flat timing of its layout
# ============================================================================
source [file join [file dirname [info script]] .. flow common.tcl]

set corner     $::env(MODEL_CORNER)
set model_file $::env(MODEL_LIB)
set spef       $::env(MODEL_SPEF)
set sdc        $::env(MODEL_SDC)
set netlist    $::env(MODEL_NETLIST)
set cell       $::env(MODEL_CELL)
set tolerance  [expr {$::env(MODEL_TOLERANCE_PS) * 1e-3}]
set share      [expr {$::env(MODEL_TOLERANCE_PCT) / 100.0}]

set libs(slow) $corner_libs(slow)
set libs(fast) $corner_libs(fast)
set libs(typ)  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $macro_cells {
    lappend libs(typ) $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
puts "check_models: $corner model $model_file of $cell against netlist $netlist, parasitics $spef,\
      constraints $sdc and kit libraries [join $libs($corner) { }]"

proc refuse {reason text} {
    puts "FAIL $reason: $text"
    puts "FAIL check_models: $::corner model refused"
    exit 1
}

foreach file [list $model_file $spef $sdc $netlist] {
    if {![file isfile $file] || [file size $file] == 0} {
        refuse missing "no file $file"
    }
}

# ----------------------------------------------------------------------------
#  Model arcs
# ----------------------------------------------------------------------------
# Every line must be a group, a simple or complex attribute, or a group's
# end, so that a damaged model cannot lose an arc unnoticed.
set arcs [dict create]
set model_cells {}
set stack {}
set number 0
set input [open $model_file]
while {[gets $input line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [regexp {^/\*.*\*/$} $text]} {
        continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group argument]} {
        lappend stack [list $group $argument]
        if {$group eq "cell"} {
            lappend model_cells $argument
        } elseif {$group eq "pin"} {
            set pin $argument
        } elseif {$group eq "timing"} {
            set arc [dict create related "" type "" tables {}]
        }
        continue
    }
    if {$text eq "\}"} {
        if {![llength $stack]} {
            refuse unparsed "$model_file:$number closes no group"
        }
        lassign [lindex $stack end] group argument
        set stack [lrange $stack 0 end-1]
        if {$group eq "timing"} {
            set key [list $pin [dict get $arc related] [dict get $arc type]]
            if {[dict exists $arcs $key]} {
                refuse unparsed "$model_file:$number repeats the arc $key"
            }
            dict set arcs $key [dict get $arc tables]
        }
        continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;?$} $text -> attribute value]} {
        if {[lindex $stack end 0] eq "timing" && $attribute eq "related_pin"} {
            dict set arc related $value
        } elseif {[lindex $stack end 0] eq "timing" && $attribute eq "timing_type"} {
            dict set arc type $value
        }
        continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> attribute value]} {
        lassign [lindex $stack end] group
        if {[lindex $stack end-1 0] eq "timing" && $attribute in {index_1 values}} {
            set numbers [split [string map {\" "" " " ""} $value] ,]
            dict set arc tables $group $attribute $numbers
        }
        continue
    }
    refuse unparsed "$model_file:$number: $text"
}
close $input
if {[llength $stack]} {
    refuse unparsed "$model_file ends inside [lindex $stack end 0]"
}
if {$model_cells ne [list $cell]} {
    refuse cell "$model_file models [join $model_cells {, }], not $cell alone"
}

# ----------------------------------------------------------------------------
#  Flat tile at the same corner
# ----------------------------------------------------------------------------
foreach lib $libs($corner) {
    read_liberty $lib
}
read_verilog $netlist
link_design $cell
read_spef $spef

# The model carries no port budget, driver or derate, so the functional
# constraints are read without them and every port is timed from its pin.
rename set_input_delay  budget_input_delay
rename set_output_delay budget_output_delay
proc set_input_delay  {args} {}
proc set_output_delay {args} {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
rename set_input_delay  {}
rename set_output_delay {}
rename budget_input_delay  set_input_delay
rename budget_output_delay set_output_delay
unset_timing_derate
read_spef $spef

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
    }
}
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

proc edge_name {transition} {
    return [expr {$transition eq "^" || $transition eq "rise" ? "rising" : "falling"}]
}

# Port to register: data delay and the register's own check against the
# clock's latency, the worst over the registers behind the port
set flat [dict create]
proc keep_worst {key rf value} {
    if {![dict exists $::flat $key $rf] || $value > [dict get $::flat $key $rf]} {
        dict set ::flat $key $rf $value
    }
}

foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from $port -path_delay min_max \
                      -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            if {[$end is_output_delay]} {
                dict set flat [list [get_full_name [$end pin]] $name combinational] $rf 0
                continue
            }
            set edge [$end target_clk_edge]
            if {$edge eq "NULL"} {
                continue
            }
            set clock [get_name [$edge clock]]
            set path [$end path]
            set arrival [expr {[$path arrival] - [[$path start_path] arrival]}]
            if {[$end min_max] eq "max"} {
                set type setup_[edge_name [$edge transition]]
                set value [expr {$arrival - [$end target_clk_delay] + [$end margin]}]
            } else {
                set type hold_[edge_name [$edge transition]]
                set value [expr {[$end target_clk_delay] - $arrival + [$end margin]}]
            }
            keep_worst [list $name [dict get $clock_ports $clock] $type] ${rf}_constraint $value
        }
    }
}

# Clock to output: latest arrival at the pin for each launching clock edge
sta::worst_slack_cmd max
foreach port $outputs {
    set name [get_full_name $port]
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
                    continue
                }
                set source [sta::find_clock $clock]
                set edge_time [expr {$mark eq "^" ? [lindex [$source waveform] 0] : [lindex [$source waveform] 1]}]
                set key [list $name [dict get $clock_ports $clock] [edge_name $mark]_edge]
                keep_worst $key cell_$rf [expr {[$path arrival] - $edge_time}]
                dict set output_load $name $load
            }
            $paths finish
        }
    }
}

# Clock insertion: earliest and latest arrival at the clock pins of the
# registers and memories
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                foreach side {min max} {
                    set paths [$vertex path_iterator $rf $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) .*\(clock prop} [$path tag] -> source mark]
                            || $source ne $name || $mark ne [expr {$rf eq "rise" ? "^" : "v"}]} {
                            continue
                        }
                        set key [list [dict get $clock_ports $name] "" ${side}_clock_tree_path]
                        set edge_time [lindex [$clock waveform] [expr {$rf eq "rise" ? 0 : 1}]]
                        set arrival [expr {[$path arrival] - $edge_time}]
                        if {$side eq "min"} {
                            set arrival [expr {-$arrival}]
                        }
                        keep_worst $key cell_$rf $arrival
                    }
                    $paths finish
                }
            }
        }
    }
}
dict for {key values} $flat {
    if {[string match min_* [lindex $key 2]]} {
        dict for {rf value} $values {
            dict set flat $key $rf [expr {-$value}]
        }
    }
}

# ----------------------------------------------------------------------------
#  Comparison
# ----------------------------------------------------------------------------
proc interpolate {axis values point} {
    if {[llength $axis] != [llength $values] || [llength $axis] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last && $point > [lindex $axis $i+1]} {incr i} {}
    lassign [lrange $axis $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

set failed 0
set compared 0
set worst [list 0.0 none]
foreach key [lsort -unique [concat [dict keys $arcs] [dict keys $flat]]] {
    lassign $key pin related type
    if {$type eq "combinational"} {
        puts "FAIL combinational: $pin from $related, though every port is registered"
        incr failed
        continue
    }
    if {![dict exists $arcs $key]} {
        puts "FAIL missing: flat arc $type $related -> $pin is not in the model"
        incr failed
        continue
    }
    if {![dict exists $flat $key]} {
        puts "FAIL missing: model arc $type $related -> $pin has no flat path"
        incr failed
        continue
    }
    set tables [dict get $arcs $key]
    dict for {table flat_value} [dict get $flat $key] {
        if {![dict exists $tables $table values]} {
            puts "FAIL missing: model arc $type $related -> $pin has no $table"
            incr failed
            continue
        }
        set values [dict get $tables $table values]
        if {[string match cell_* $table] && [string match *_edge $type]} {
            if {![dict exists $tables $table index_1]} {
                puts "FAIL unparsed: model arc $type $related -> $pin has no load axis in $table"
                incr failed
                continue
            }
            set load [expr {[dict get $output_load $pin] * 1e12}]
            set model_value [interpolate [dict get $tables $table index_1] $values $load]
        } else {
            set model_value [lindex $values 0]
        }
        set flat_ns [expr {$flat_value * 1e9}]
        set difference [expr {$model_value - $flat_ns}]
        incr compared
        set line [format "arc %-18s %-8s %-22s %-15s model %8.4f flat %8.4f diff %+7.1f ps" \
                      $pin $related $type $table $model_value $flat_ns [expr {$difference * 1e3}]]
        if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference $line]
        }
        if {abs($difference) > max($tolerance, $share * abs($flat_ns))} {
            puts "FAIL differs: $line"
            incr failed
        } else {
            puts $line
        }
    }
    foreach table [dict keys $tables] {
        if {[regexp {^(rise|fall)_constraint$|^cell_(rise|fall)$} $table] && ![dict exists $flat $key $table]} {
            puts "FAIL missing: model $table of $type $related -> $pin has no flat path"
            incr failed
        }
    }
}

puts [format "worst %s %+.1f ps: %s" $corner [expr {[lindex $worst 0] * 1e3}] [lindex $worst 1]]
if {$failed || $compared == 0} {
    puts "FAIL check_models: $corner model under [file tail $sdc], $failed of $compared arcs refused"
    exit 1
}
puts [format "PASS check_models: %s model under %s, %d arcs within %.0f ps or %.0f%% of flat timing" \
          $corner [file tail $sdc] $compared [expr {$tolerance * 1e3}] [expr {$share * 100}]]
