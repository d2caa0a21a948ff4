# ============================================================================
#  cell_kinds.tcl      Standard cells of a database by kind
# ============================================================================

read_db $::env(CELL_DB)

# ----------------------------------------------------------------------------
#  Kinds by master, then by the name the flow gave the cell
# ----------------------------------------------------------------------------
# Repair and clock tree cells are told apart by the prefixes that OpenROAD
# gives them. Buffers left by synthesis keep their netlist names and count
# as logic.
set kinds {
    spares         {name   {spare_*}}
    flops          {master {sg13g2_sdf* sg13g2_df*}}
    lockup         {master {sg13g2_dllrq*}}
    clock_gates    {master {sg13g2_slgcp* sg13g2_lgcp*}}
    ties           {master {sg13g2_tie*}}
    antenna        {master {sg13g2_antenna*}}
    fill           {master {sg13g2_fill* sg13g2_decap*}}
    clock_buffers  {name   {clkbuf_* tree_balance_* clock_* delaybuf_*}}
    repair_buffers {name   {place* fanout* wire* load* max_* rebuffer* split* hold* input* output* port_* eco_*}}
}

set order {logic flops lockup clock_gates clock_buffers repair_buffers ties antenna spares fill}
foreach kind $order {
    set count($kind) 0
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set found logic
    foreach {kind rule} $kinds {
        lassign $rule field patterns
        set value [expr {$field eq "master" ? [$master getName] : [$inst getName]}]
        foreach pattern $patterns {
            if {[string match $pattern $value]} {
                set found $kind
                break
            }
        }
        if {$found ne "logic"} {
            break
        }
    }
    incr count($found)
}

set total 0
puts [format "%-16s %8s" kind cells]
foreach kind $order {
    puts [format "%-16s %8d" $kind $count($kind)]
    if {$kind ni {fill}} {
        incr total $count($kind)
    }
}
puts [format "%-16s %8d" "total, no fill" $total]
puts [format "%-16s %8d" macros $macros]
if {$total == 0} {
    puts "cell_kinds: no standard cell in $::env(CELL_DB)"
    exit 1
}
