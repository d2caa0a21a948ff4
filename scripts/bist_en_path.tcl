# ============================================================================
#  bist_en_path.tcl    bist_en to its sequencer flop in a sign-off run
# ============================================================================
# RUN=build/signoff/<configuration> CORNER=<sign-off corner> SDC=<func SDC>
#   openroad -no_init -exit scripts/bist_en_path.tcl
# Reads the run's database, SPEF and Liberty list as its functional timing
# session did, and reports the worst setup and hold path from the pin.
set run    $::env(RUN)
set corner $::env(CORNER)

set handle [open $run/timing/func/$corner/sta.tcl]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
    puts "FAIL bist_en_path: no Liberty list in $run/timing/func/$corner/sta.tcl"
    exit 1
}
foreach lib [string map {\" {}} $libs] {
    read_liberty $lib
}
read_db $run/layout/final.odb

set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
source $::env(SDC)
report_checks -from [get_ports bist_en] -path_delay max -digits 3
report_checks -from [get_ports bist_en] -path_delay min -digits 3
