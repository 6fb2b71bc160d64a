# Run as: gatesyn tools/synth.tcl
# Inputs come from the environment that tools/tools.mk exports.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the units, and the SRAM last.
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, so it is barred with the platform's own list.
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their names and values so that the RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules named here keep their boundary, so that layout and later changes can find their cells. Their
# ports stay as written and no logic crosses them: with the boundary alone, A0 synthesis left the merge
# unit's arbiter without slice 0's grant ports (grant equals request there), so no A0 net carried the
# grants that the B0 arbiter drives.
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
