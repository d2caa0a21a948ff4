# ============================================================================
#  views.tcl           Hand-off views of the routed tile
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set view_dir  $::env(VIEW_DIR)
set view      $::env(VIEW)
set view_cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : $design}]
file mkdir $view_dir

# A view of the 125 MHz grade carries the grade in its name (sdc_125_func),
# as the grade's entry files in constraints/ do
set parts  [split $view _]
set kind   [lindex $parts 0]
set name   [lindex $parts end]
set entry  [join [list $design {*}[lrange $parts 1 end-1]] _]
set prefix [join [list $view_cell {*}[lrange $parts 1 end-1]] _]

# ----------------------------------------------------------------------------
#  Cell name
# ----------------------------------------------------------------------------
# OpenDB cannot rename a block, so the database keeps the flow's design name
# and a derivative's view is written under it. The name is then replaced
# where the file names its cell, and any other whole-word use of it stops
# the session, since it would point at a cell that the views do not hold.
proc rename_cell {path {pattern ""} {expected 0}} {
    if {$::view_cell eq $::design} {
        return
    }
    set stream [open $path]
    fconfigure $stream -translation binary
    set text [read $stream]
    close $stream

    set count 0
    if {$pattern ne ""} {
        set count [regsub -all -line -- [format $pattern $::design] $text "\\1$::view_cell\\2" text]
    }
    if {$count != $expected} {
        file delete $path
        utl::error FLW 170 "[file tail $path] names the cell $count times, expected $expected"
    }
    set token [format {(?:^|[^\w$/.\\\[])%s(?:[^\w$/.\[]|$)} $::design]
    if {[regexp -line -indices -- $token $text where]} {
        set start [expr {[string last "\n" $text [lindex $where 0]] + 1}]
        set end   [string first "\n" $text [lindex $where 1]]
        set stray [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
        file delete $path
        utl::error FLW 171 "[file tail $path] holds $::design outside its cell name: [string trim $stray]"
    }

    set stream [open $path w]
    fconfigure $stream -translation binary
    puts -nonewline $stream $text
    close $stream
}

# ----------------------------------------------------------------------------
#  sky130 reference constraints
# ----------------------------------------------------------------------------
# Run in sta, since the reference netlist has no layout to read.
if {$kind eq "reference"} {
    set sky130_dir $::env(PDK_ROOT)/sky130A/libs.ref
    read_liberty $sky130_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $sky130_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_verilog $::env(VIEW_REFERENCE)
    link_design $design
    read_sdc constraints/${design}_sky130.sdc
    write_sdc -no_timestamp $view_dir/${design}_sky130.sdc
    exit
}

read_db $::env(PNR_DIR)/final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Abstract and netlists
# ----------------------------------------------------------------------------
if {$kind eq "physical"} {
    lassign [keepout_box] kx0 ky0 kx1 ky1

    # Nothing of the tile may lie in the keep-out, since the abstract
    # leaves it open to the chip.
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $kx0 && [$box yMax] > $ky0} {
            lappend inside "cell [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                    lassign [$decoder getPoint] x y
                    if {$x > $kx0 && $y > $ky0} {
                        lappend inside "wire [$net getName]"
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape xMax] > $kx0 && [$shape yMax] > $ky0} {
                    lappend inside "strap [$net getName]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMax] > $kx0 && [$box yMax] > $ky0} {
                    lappend inside "pin [$bterm getName]"
                }
            }
        }
    }
    if {[llength $inside]} {
        utl::error FLW 120 "[llength $inside] shapes in the keep-out: [lrange [lsort -unique $inside] 0 9]"
    }

    set draft $view_dir/$design.lef.draft
    write_abstract_lef -bloat_occupied_layers $draft

    # Each obstruction covers the whole die, so it is split into two
    # rectangles around the keep-out.
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
    lassign [lmap value [list $kx0 $ky0 $kx1 $ky1] {expr {double($value) / $dbu}}] kx0 ky0 kx1 ky1
    set south [format "RECT %.3f %.3f %.3f %.3f ;" [lindex $whole 0] [lindex $whole 1] $kx1 $ky0]
    set west  [format "RECT %.3f %.3f %.3f %.3f ;" [lindex $whole 0] $ky0 $kx0 $ky1]
    set input  [open $draft]
    set output [open $view_dir/$view_cell.lef w]
    set obstruction 0
    set split 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
        }
        if {$obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]
            && [tcl::mathop::+ {*}[lmap a [list $x0 $y0 $x1 $y1] b $whole {expr {abs($a - $b) < 0.001}}]] == 4} {
            regexp {^\s*} $line indent
            puts $output "$indent$south"
            puts $output "$indent$west"
            incr split
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $draft
    if {$split == 0} {
        utl::error FLW 121 "the abstract has no obstruction over the whole die to split"
    }

    rename_cell $view_dir/$view_cell.lef {^([ \t]*(?:MACRO|FOREIGN|END) )%s( |$)} 3

    write_verilog $view_dir/$view_cell.v
    write_verilog -include_pwr_gnd $view_dir/${view_cell}_pg.v
    rename_cell $view_dir/$view_cell.v {^(module )%s( )} 1
    rename_cell $view_dir/${view_cell}_pg.v {^(module )%s( )} 1
    exit
}

# ----------------------------------------------------------------------------
#  Parasitics of each RC corner
# ----------------------------------------------------------------------------
# The routed database carries the via resistances of the flow's table, so
# every cut layer takes the technology LEF's value again before extraction.
if {$kind eq "parasitics"} {
    set lef [open $tech_lef]
    set layer ""
    set cut 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            set cut 0
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
        }
    }
    close $lef

    # Capacitance of each RC corner against the nominal extraction, as the
    # sign-off scales it. Resistance stays nominal at every corner.
    set rc_scale(typ)  1.00
    set rc_scale(slow) 1.12
    set rc_scale(fast) 0.88

    # write_spef dates the file with the time of the run. Its date line is
    # rewritten with the commit date in UTC, so that a rebuild is identical.
    if {![info exists ::env(SOURCE_DATE_EPOCH)] || ![string is digit -strict $::env(SOURCE_DATE_EPOCH)]} {
        utl::error FLW 122 "SOURCE_DATE_EPOCH must hold the date of the SPEF in seconds"
    }
    set date [clock format $::env(SOURCE_DATE_EPOCH) -format {%H:%M:%S %A %B %d, %Y} -timezone :UTC]

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

    # adjust_rc scales the extracted values, not the last adjusted ones, so
    # each corner takes its own factor as it stands.
    foreach corner {typ slow fast} {
        adjust_rc -res_factor 1.0 -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)

        set spef $view_dir/${view_cell}_$corner.spef
        write_spef $spef.draft
        set input  [open $spef.draft]
        set output [open $spef w]
        fconfigure $input -translation binary
        fconfigure $output -translation binary
        set dated 0
        while {!$dated && [gets $input line] >= 0} {
            if {[string match {\*DATE *} $line]} {
                set line "*DATE \"$date\""
                set dated 1
            }
            puts $output $line
        }
        fcopy $input $output
        close $input
        close $output
        file delete $spef.draft
        if {!$dated} {
            file delete $spef
            utl::error FLW 123 "$spef has no *DATE line to rewrite"
        }
        rename_cell $spef {^(\*DESIGN ")%s(")$} 1
    }
    exit
}

# ----------------------------------------------------------------------------
#  Timing model of one corner, or constraints of one mode
# ----------------------------------------------------------------------------
# One corner a session, since with several loaded the fast model takes the
# slow clock-to-output and hides hold misses at the chip level.
set corner [expr {$kind eq "lib" ? $name : "slow"}]
set mode   [expr {$kind eq "sdc" ? $name : "func"}]
set libs(slow) $corner_libs(slow)
set libs(fast) $corner_libs(fast)
set libs(typ)  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $macro_cells {
    lappend libs(typ) $sram_dir/lib/${cell}_typ_1p20V_25C.lib
}
define_corners $corner
foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
}
# VIEW_SPEF names other parasitics, for the model check's refusal test
set spef $view_dir/${view_cell}_$corner.spef
if {[info exists ::env(VIEW_SPEF)]} {
    set spef $::env(VIEW_SPEF)
}
read_spef $spef

# The model is written with ideal input drive, because write_timing_model
# would count the budget's driving cell into every arc, the clock's too.
if {$kind eq "lib"} {
    proc set_driving_cell {args} {}
}

# The port budgets count from the mean arrival of the built tree. Once the
# constraints have asked for an arrival, a load that they set later is
# reached only by reading the parasitics again.
set ::clock_tree_built 1
read_sdc constraints/${entry}_$mode.sdc
read_spef $spef

if {$kind eq "sdc"} {
    write_sdc -no_timestamp $view_dir/${prefix}_$mode.sdc
    rename_cell $view_dir/${prefix}_$mode.sdc {^(current_design )%s()$} 1
    exit
}

set model [list -scene $corner -library_name ${prefix}_$corner]
if {$view_cell ne $design} {
    lappend model -cell_name $view_cell
}
write_timing_model {*}$model $view_dir/${prefix}_$corner.lib
rename_cell $view_dir/${prefix}_$corner.lib
