# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1000 shift 10000} $mode]
set port_delay [dict get {func 500 shift 4000} $mode]

# A pattern that matches no port stops the run, so a renamed port cannot leave a path untimed.
proc find_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "no port matches $pattern"
        }
        lappend found {*}$ports
    }
    return $found
}

# CLOCK
create_clock -name clk -period $period [find_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is the mode itself: low in func and high in shift, where it also opens every clock gate.
set_case_analysis [dict get {func 0 shift 1} $mode] [find_ports scan_en]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its arcs get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered at both ends, and each side gets half the period from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# An input can change no earlier than the clock-to-output of the register that drives it. The fastest scan
# flop at the FF corner, SDFHx1_ASAP7_75t_SL, gives 22.9 ps from CLK to a falling QN at the smallest clock
# slew and load of its table (5 ps, 0.72 fF), and 21.8 ps after the 5% early derate. Inputs take 10 ps as
# their minimum delay, which leaves 11.8 ps for the driving register to be clocked ahead of the mean here.
set earliest 10

# CONTROL AND SCAN (south)
set control_in [find_ports {rst_n slice_clk_en}]
set_input_delay {*}$outside -max $port_delay $control_in
set_input_delay {*}$outside -min $earliest $control_in

# The scan inputs come straight from the top's scan_in ports, which no register drives, so their
# minimum stays 0.
set scan_in [find_ports scan_in*]
set_input_delay {*}$outside -max $port_delay $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $port_delay [find_ports scan_out*]
set_output_delay {*}$outside -min 0 [find_ports scan_out*]

# LOAD (west)
set load_in [find_ports {load_valid load_addr* load_data*}]
set_input_delay {*}$outside -max $port_delay $load_in
set_input_delay {*}$outside -min $earliest $load_in

# PASS DESCRIPTOR AND ROWS (east)
set row_in [find_ports {pass_valid pass_proj pass_op* pass_nreads* pass_col_a* pass_col_b* pass_imm* idx_valid* idx_row* idx_pred*}]
set_input_delay {*}$outside -max $port_delay $row_in
set_input_delay {*}$outside -min $earliest $row_in

# RESULTS (east)
set result_out [find_ports {res_valid* res_row* res_data* res_bit*}]
set_output_delay {*}$outside -max $port_delay $result_out
set_output_delay {*}$outside -min 0 $result_out
