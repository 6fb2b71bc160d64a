# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1000 shift 10000} $mode]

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

# The selection SRAMs have only a typical view, so their arcs get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The DMA engine sits beside the egress port in func. Shift is timed against the tester's 10 fF on every port.
if {$mode eq "func"} {
    set_load 5 [find_ports {egress_tdata* egress_tuser egress_tlast egress_tvalid}]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set ingest_delay [dict get {func 500 shift 4000} $mode]
set egress_delay [dict get {func 400 shift 4000} $mode]
set sideband_delay [dict get {func 450 shift 4000} $mode]
set test_delay [dict get {func 500 shift 4000} $mode]

# INGEST (west, far NoC bridge)
set ingest_in [find_ports {ingest_tdata* ingest_tuser ingest_tlast ingest_tvalid}]
set_input_delay {*}$outside -max $ingest_delay $ingest_in
set_input_delay {*}$outside -min 0 $ingest_in
set_output_delay {*}$outside -max $ingest_delay [find_ports ingest_tready]
set_output_delay {*}$outside -min 0 [find_ports ingest_tready]

# EGRESS (east, adjacent DMA)
set egress_out [find_ports {egress_tdata* egress_tuser egress_tlast egress_tvalid}]
set_output_delay {*}$outside -max $egress_delay $egress_out
set_output_delay {*}$outside -min 0 $egress_out
set_input_delay {*}$outside -max $egress_delay [find_ports egress_tready]
set_input_delay {*}$outside -min 0 [find_ports egress_tready]

# SIDEBAND AND RESET (south, query controller)
set sideband_out [find_ports {sb_done sb_irq}]
set_output_delay {*}$outside -max $sideband_delay $sideband_out
set_output_delay {*}$outside -min 0 $sideband_out
set_input_delay {*}$outside -max $sideband_delay [find_ports rst_n]
set_input_delay {*}$outside -min 0 [find_ports rst_n]

# SCAN (south)
set scan_in [find_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $test_delay $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $test_delay [find_ports scan_out*]
set_output_delay {*}$outside -min 0 [find_ports scan_out*]
