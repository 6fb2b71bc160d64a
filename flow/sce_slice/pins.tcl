# Pins are grouped by the side that their partner lies on.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "pins: no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# LANE BAND
# The outer banks stand flush with the west and east core edges, so a pin beside the bank row could only
# leave along the 1.08 um margin. Side pins stay below the row, which macros.tcl puts on the 2.16 um grid
# with a 1 um halo.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set bank_height [expr {double([[[ord::get_db] findMaster fakeram7_256x32] getHeight]) / $dbu}]
set band_top [expr {floor(($core_top - $bank_height) / 2.16) * 2.16 - 1.0}]

# LOAD (west, from the ingest strip)
set_io_pin_constraint -region left:0-$band_top -pin_names [port_names {load_valid load_addr* load_data*}]

# ROWS AND RESULTS (east, toward the merge unit)
set_io_pin_constraint -region right:0-$band_top -pin_names [port_names {pass_* idx_* res_*}]

# CLOCK, RESET, ENABLE AND SCAN (south)
set_io_pin_constraint -region bottom:* -pin_names [port_names {clk rst_n slice_clk_en scan_*}]
