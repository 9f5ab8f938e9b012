# Netlist of a placed stage for the equivalence check

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Take the scan outputs off, as the reference leaves them out
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)
puts "equiv: wrote $::env(EQUIV_NETLIST)"
