foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(ODB)

# CONSTRAINTS WITHOUT DRIVERS
# The model would count the clock port's driving cell into every arc, so the copy read here has no
# set_driving_cell line.
set level $::env(LEVEL)
set corner $::env(CORNER)
set source [open $::env(SDC)]
set text [read $source]
close $source
set copy [file join $::env(OUT) ${level}_${corner}.sdc]
set sink [open $copy w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sink $line
    }
}
close $sink

# PARASITICS AND CLOCKS
# A routed partition brings its extracted parasitics and its tree, whose insertion delay goes into the
# model as the clock pin's tree path, so that the top's tree can balance against it.
if {$::env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $copy
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $copy
    source $::env(RC_SCRIPT)
    estimate_parasitics -placement
}

# TIMING VIEW
# One corner a session, so that no corner's clock-to-output leaks into another's view.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_${corner} -cell_name $level [file join $::env(OUT) ${level}_${corner}.lib]

# LAYOUT VIEW
if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(OUT) $level.lef]
}
