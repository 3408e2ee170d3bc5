# Netlist copy for the equivalence check

source flow/common/scan.tcl
read_db $::env(EQCHECK_DB)
set block [ord::get_db_block]

# Drop the taps, which have no function and no timing view
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}

# Free the cells that layout keeps, such as the output port buffers, since this copy only serves the proof
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Take off the scan outputs, which the reference lacks
foreach term [$block getBTerms] {
    if {![string match scan_out* [$term getName]]} continue
    set net [$term getNet]
    odb::dbBTerm_destroy $term
    if {$net ne "NULL"} {
        remove_dead_drivers $net
    }
}

write_verilog $::env(EQCHECK_NETLIST)
