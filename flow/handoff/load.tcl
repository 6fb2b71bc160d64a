proc refuse {text} {
    puts "handoff: FAIL $text"
    exit 1
}

# INPUTS
set partition_spefs $::env(PARTITION_SPEFS)
set inputs [list {*}$::env(LIBERTY) $::env(TOP_NETLIST) {*}$::env(PARTITION_NETLISTS) $::env(SDC)]
if {$::env(TOP_SPEF) ne ""} {
    lappend inputs $::env(TOP_SPEF) {*}[dict values $partition_spefs]
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        refuse "missing $file"
    }
}

# NETLISTS
# Each partition's routed netlist under its instance, as in flat timing.
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
foreach netlist $::env(PARTITION_NETLISTS) {
    read_verilog $netlist
}
if {![link_design -hier -no_black_boxes sce_top]} {
    refuse "link: a cell is in no netlist and no Liberty file"
}
foreach instance [dict keys $partition_spefs] {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell is_hierarchical] != 1} {
        refuse "link: $instance is not a partition netlist"
    }
}

# PARASITICS
# An empty TOP_SPEF leaves every wire without parasitics, which only the comparison's self-test asks for.
proc unannotated_count {} {
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated} $text -> count]} {
        refuse "unreadable annotation report"
    }
    return $count
}

if {$::env(TOP_SPEF) ne ""} {
    set before [unannotated_count]
    read_spef $::env(TOP_SPEF)
    set after [unannotated_count]
    if {$after >= $before} {
        refuse "parasitics: $::env(TOP_SPEF) annotated nothing"
    }
    dict for {instance spef} $partition_spefs {
        set before $after
        read_spef -path $instance $spef
        set after [unannotated_count]
        if {$after >= $before} {
            refuse "parasitics: $spef annotated nothing under $instance"
        }
    }
    puts "handoff: unannotated drivers $after"
} else {
    puts "handoff: no parasitics read"
}

# CONSTRAINTS
# The SDC copy has no set_driving_cell line, so that no driver's delay enters the model. The partitions'
# SDCs are not read, so their SRAM derate is set here as they set it.
set ::clock_tree_built 1
source $::env(SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
