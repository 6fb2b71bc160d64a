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

# LOAD (west, from the ingest strip)
set_io_pin_constraint -region left:* -pin_names [port_names {load_valid load_addr* load_data*}]

# ROWS AND RESULTS (east, toward the merge unit)
set_io_pin_constraint -region right:* -pin_names [port_names {pass_* idx_* res_*}]

# CLOCK, RESET, ENABLE AND SCAN (south)
set_io_pin_constraint -region bottom:* -pin_names [port_names {clk rst_n slice_clk_en scan_*}]
