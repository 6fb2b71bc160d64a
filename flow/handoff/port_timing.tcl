source [file join [file dirname [info script]] load.tcl]

# PORT DELAYS
# Every port's budget is set to zero against the clock's ideal edge, and the uncertainty is left out as
# the timing model leaves it out, so that each slack gives the port's own figure.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set_input_delay 0 -clock $clock [get_ports $data_inputs]
set_output_delay 0 -clock $clock [all_outputs]

proc worst_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

proc figure {port kind edge value} {
    if {$value eq ""} {
        puts "port: $port $kind $edge none"
    } else {
        puts [format "port: %s %s %s %.3f" $port $kind $edge $value]
    }
}

# FIGURES
# Setup is the period less the slack, hold the negative hold slack, and the clock-to-output times are
# the arrival at the port, late and early. A port that the mode holds constant has no path, and its line
# says so.
foreach port [lsort $data_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value in {0 1}} {
        puts "port: $port constant $value"
        continue
    }
    foreach edge {rise fall} {
        set slack [worst_slack -${edge}_from [get_ports $port] -path_delay max]
        figure $port setup $edge [expr {$slack eq "" ? "" : $period - $slack}]
        set slack [worst_slack -${edge}_from [get_ports $port] -path_delay min]
        figure $port hold $edge [expr {$slack eq "" ? "" : -$slack}]
    }
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    puts [format "port: %s load %.4f" $port [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]]
    foreach edge {rise fall} {
        set slack [worst_slack -${edge}_to [get_ports $port] -path_delay max]
        figure $port output_max $edge [expr {$slack eq "" ? "" : $period - $slack}]
        set slack [worst_slack -${edge}_to [get_ports $port] -path_delay min]
        figure $port output_min $edge $slack
    }
}
puts "handoff: ports done"
