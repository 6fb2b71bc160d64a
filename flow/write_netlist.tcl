read_db $::env(ODB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties scan_out low, while the stitched netlist drives it from the chains, so its ports
# are removed here and from the reference, and its net stays inside.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {!$removed} {
    error "netlist: no scan_out port in [$block getName]"
}

# PHYSICAL CELLS
# Taps, fill and decaps carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: [$block getName] written without $removed scan outputs and [llength $physical] physical masters"
