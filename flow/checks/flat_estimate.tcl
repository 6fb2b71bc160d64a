foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(ODB)

# NETLIST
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

# PARASITICS FROM PLACEMENT
source $::env(RC_SCRIPT)
estimate_parasitics -placement -spef_file $::env(SPEF)
