foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# SETUP AT SS, FUNC
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# HOLD, BEFORE THE CLOCK TREE
report_worst_slack -min -digits 1

# CONSTRAINTS AND SUPPLY
source [file join [file dirname [info script]] check_constraints.tcl]
source [file join [file dirname [info script]] check_supply.tcl]

# SIZE
report_design_area
write_def $::env(DEF)
