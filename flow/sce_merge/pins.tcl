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

# SLICES AND SPINE (west)
set_io_pin_constraint -region left:* -pin_names [port_names {s?_* pass_* mask_* selw_*}]

# PARTIAL-OUTPUT READ, CLOCK, RESET AND SCAN (south)
set_io_pin_constraint -region bottom:* -pin_names [port_names {pout_* clk rst_n scan_*}]
