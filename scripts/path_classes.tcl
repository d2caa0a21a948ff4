# ============================================================================
#  path_classes.tcl    Setup paths under a bound, one per endpoint
# ============================================================================
# Reads the libraries, database and parasitics of one mode and corner of a
# sign-off run, as that run's own session names them, under the SDC given.

set session [file join $::env(PATHS_RUN) timing $::env(PATHS_MODE) $::env(PATHS_CORNER) sta.tcl]
if {![file exists $session]} {
    puts "FAIL path_classes: no $session"
    exit 1
}
namespace eval ::so {}
set file [open $session]
foreach line [split [read $file] \n] {
    if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
        eval $line
    }
}
close $file

# Session
suppress_message STA 1212
foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# Paths
report_checks -path_delay max -slack_max $::env(PATHS_BOUND) -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 4 > $::env(PATHS_OUTPUT)
puts "end"
