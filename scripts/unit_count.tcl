# ============================================================================
#  unit_count.tcl      Hierarchical synthesis for cell counts by unit
# ============================================================================
yosys -import

set liberty $::env(UNIT_LIBERTY)
set out     $::env(UNIT_OUTPUT)

# ----------------------------------------------------------------------------
#  Read
# ----------------------------------------------------------------------------
read_liberty -lib $liberty
foreach lib $::env(UNIT_MACROS) {
    read_liberty -lib $lib
}
read_slang --top wombat_ppe --keep-hierarchy -D WOMBAT_THREADS=$::env(UNIT_THREADS) --ignore-assertions {*}$::env(UNIT_SOURCES)
hierarchy -check -top wombat_ppe

# ----------------------------------------------------------------------------
#  Map each module on its own
# ----------------------------------------------------------------------------
# The steps follow flow/synth.tcl without flattening, so logic that crosses
# a unit boundary is not merged and the totals run a little above the flat
# netlist's.
synth -top wombat_ppe -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge
dfflibmap -liberty $liberty -dont_use sg13g2_IOPad* -dont_use sg13g2_dlygate* -dont_use sg13g2_sighold
opt
setundef -zero
abc -liberty $liberty -dont_use sg13g2_IOPad* -dont_use sg13g2_dlygate* -dont_use sg13g2_sighold -D 8695
opt_clean -purge
write_json $out
