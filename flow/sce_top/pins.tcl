source [file join [file dirname [info script]] sizes.tcl]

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

# INGEST (west)
set_io_pin_constraint -region left:* -pin_names [port_names ingest_*]

# EGRESS (east)
# The merge unit fills the east edge above the egress band, so the pins stay in that band.
set egress_top [expr {$margin + $egress}]
set_io_pin_constraint -region right:[expr {$margin + 1.0}]-$egress_top -pin_names [port_names egress_*]

# SIDEBAND, CLOCK, RESET AND SCAN (south)
set_io_pin_constraint -region bottom:* -pin_names [port_names {sb_* clk rst_n scan_*}]
