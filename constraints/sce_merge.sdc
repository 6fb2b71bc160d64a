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
set_input_delay {*}$outside -max $port_delay [find_ports rst_n]
set_input_delay {*}$outside -min $earliest [find_ports rst_n]

# The scan inputs come straight from the top's scan_in ports, which no register drives, so their
# minimum stays 0.
set scan_in [find_ports scan_in*]
set_input_delay {*}$outside -max $port_delay $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $port_delay [find_ports scan_out*]
set_output_delay {*}$outside -min 0 [find_ports scan_out*]

# PASS START AND MASK WORDS (west, from the spine)
set spine_in [find_ports {pass_valid pass_proj pass_op* pass_nreads* pass_col_a* pass_col_b* pass_imm* pass_fill mask_valid mask_slice* mask_active* mask_pred*}]
set_input_delay {*}$outside -max $port_delay $spine_in
set_input_delay {*}$outside -min $earliest $spine_in

# PASS DONE, CREDITS AND RESULT WORDS (west, to the spine)
set spine_out [find_ports {pass_done mask_credit* selw_*}]
set_output_delay {*}$outside -max $port_delay $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# SLICE DESCRIPTORS AND ROWS (west, to the slices)
set slice_out [find_ports {s?_pass_* s?_idx_*}]
set_output_delay {*}$outside -max $port_delay $slice_out
set_output_delay {*}$outside -min 0 $slice_out

# SLICE RESULTS (west, from the slices)
set slice_in [find_ports {s?_res_*}]
set_input_delay {*}$outside -max $port_delay $slice_in
set_input_delay {*}$outside -min $earliest $slice_in

# PARTIAL-OUTPUT READ (south, egress)
set_input_delay {*}$outside -max $port_delay [find_ports {pout_req pout_addr*}]
set_input_delay {*}$outside -min $earliest [find_ports {pout_req pout_addr*}]
set_output_delay {*}$outside -max $port_delay [find_ports {pout_valid pout_data*}]
set_output_delay {*}$outside -min 0 [find_ports {pout_valid pout_data*}]
