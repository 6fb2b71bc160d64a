source [file join [file dirname [info script]] load.tcl]

write_timing_model -library_name $::env(LIBRARY) -cell_name sce_top $::env(OUT)
puts "handoff: wrote $::env(OUT)"
