source [file join [file dirname [info script]] load.tcl]

# The port budgets' reference register, which the hand-off SDC names in place of the helper's choice
set at [lsearch -exact $::outside -reference_pin]
if {$at < 0} {
    refuse "the SDC chose no reference register"
}
puts "handoff: reference pin [get_full_name [lindex $::outside $at+1]]"

write_timing_model -library_name $::env(LIBRARY) -cell_name sce_top $::env(OUT)
puts "handoff: wrote $::env(OUT)"
