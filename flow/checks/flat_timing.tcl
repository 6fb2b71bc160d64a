# RESULT LINES
# A top timed on placement estimates marks every line, so that no figure of it passes for a routed one.
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set suffix [expr {$::env(TOP_ESTIMATED) ? " estimated" : ""}]

proc result {text} {
    puts "flat: $::corner $::mode $text$::suffix"
}

proc refuse {text} {
    result "FAIL $text"
    exit 1
}

# INPUTS
set partition_spefs $::env(PARTITION_SPEFS)
foreach file [list {*}$::env(LIBERTY) $::env(TOP_NETLIST) {*}$::env(PARTITION_NETLISTS) $::env(TOP_SPEF) {*}[dict values $partition_spefs]] {
    if {![file isfile $file] || [file size $file] == 0} {
        refuse "missing $file"
    }
}

# NETLISTS
# Each partition enters as its own routed netlist, so its instances carry their real clock tree.
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
foreach netlist $::env(PARTITION_NETLISTS) {
    read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $::env(TOP)]} {
    refuse "link: a cell is in no netlist and no Liberty file"
}
foreach instance [dict keys $partition_spefs] {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell is_hierarchical] != 1} {
        refuse "link: $instance is not a partition netlist"
    }
}
result "design leaf_cells [sta::network_leaf_instance_count] partitions [dict size $partition_spefs]"

# PARASITICS
proc unannotated_count {} {
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated} $text -> count]} {
        error "flat timing: unreadable annotation report"
    }
    return $count
}

set before [unannotated_count]
read_spef $::env(TOP_SPEF)
set after [unannotated_count]
result "spef top drivers [expr {$before - $after}]"
dict for {instance spef} $partition_spefs {
    read_spef -path $instance $spef
    set before $after
    set after [unannotated_count]
    result "spef $instance drivers [expr {$before - $after}]"
}

# Drivers whose net has no load are left unannotated by extraction, and tie cells by the placement estimate.
# Neither has anything to time.
proc load_count {net} {
    set count 0
    set iterator [sta::Net_connected_pin_iterator $net]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[sta::Pin_is_load $pin] && ([sta::Pin_is_leaf $pin] || [sta::Pin_is_top_level_port $pin])} {
            incr count
        }
    }
    $iterator finish
    return $count
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
regexp {Found (\d+) partially} $text -> partial
set loaded {}
set unloaded 0
set constant 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects [expr {[llength $pin] ? $pin : [get_ports $name]}]]
    set loads [expr {[llength $net] ? [load_count $net] : 0}]
    if {!$loads} {
        incr unloaded
    } elseif {[llength $pin] && [sta::Pin_liberty_port $pin] ne "NULL" && [sta::LibertyPort_function [sta::Pin_liberty_port $pin]] in {0 1}} {
        incr constant
    } else {
        lappend loaded $name
    }
}
result "unannotated [llength $loaded] partial $partial unloaded $unloaded constant $constant"
if {[llength $loaded] || $partial} {
    foreach name [lrange $loaded 0 19] {
        puts "unannotated driver: $name"
    }
    refuse "parasitics: [llength $loaded] loaded drivers unannotated, $partial in part"
}

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, and the partitions' SDCs are not read, so
# their SRAM derate is set here as they set it.
set ::clock_tree_built 1
source $::env(SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_propagated_clock [all_clocks]

# SLACK
set failed 0
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    result [format "%s WNS %.1f TNS %.1f failing %d" $check $worst [total_negative_slack -$side] $failing]
    if {$worst < 0 || $failing} {
        set failed 1
    }
}

# WORST PATHS
set paths 5

proc path_lines {label ends} {
    set rank 0
    foreach end $ends {
        incr rank
        result [format "%s path %d slack %.1f from %s to %s" $label $rank [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

foreach {check side} {setup max hold min} {
    path_lines $check [find_timing_paths -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
    report_checks -path_delay $side -format full_clock_expanded -digits 1
}

# CROSSING PATHS
# Each partition's ports are registered on both sides, so a path through its pins starts in one level and
# ends in another.
set boundary {}
foreach instance [dict keys $partition_spefs] {
    set pins [get_pins $instance/*]
    lappend boundary {*}$pins
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            result [format "%s crossing %s WNS %.1f" $check $instance [get_property [lindex $ends 0] slack]]
        } else {
            result "$check crossing $instance none"
        }
    }
}
foreach {check side} {setup max hold min} {
    path_lines "$check crossing" [find_timing_paths -path_delay $side -through $boundary -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 1
}

# CLOCK ARRIVAL BY LEVEL
# Arrival of the rising edge at each register and SRAM clock pin, from the clock port, on each side.
proc arrival {pin side} {
    set times {}
    set iterator [[lindex [sta::Pin_vertices $pin] 0] path_iterator rise $side]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {[regexp {\S+ \^ \(clock prop\)} [$path tag]]} {
            lappend times [sta::time_sta_ui [$path arrival]]
        }
    }
    $iterator finish
    if {![llength $times]} {
        error "flat timing: no clock arrival at [get_full_name $pin]"
    }
    return [tcl::mathfunc::$side {*}$times]
}

proc clock_lines {level kind pins} {
    if {![llength $pins]} {
        return
    }
    foreach side {max min} {
        set times {}
        foreach pin $pins {
            lappend times [arrival $pin $side]
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "clock: %s %s %s %s %d %s min %.1f max %.1f mean %.1f skew %.1f%s" $::corner $::mode $level $kind \
            [llength $pins] [dict get {max late min early} $side] $low $high $mean [expr {$high - $low}] $::suffix]
    }
}

set levels [list $::env(TOP) {*}[dict keys $partition_spefs]]
set groups {}
foreach level [list {*}$levels all] {
    dict set groups [list $level registers] {}
    dict set groups [list $level srams] {}
}
foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "srams" : "registers"}]
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $levels} {
        set level $::env(TOP)
    }
    dict lappend groups [list $level $kind] $pin
    dict lappend groups [list all $kind] $pin
}
dict for {key pins} $groups {
    clock_lines {*}$key $pins
}

# VERDICT
if {$failed} {
    result "verdict FAIL"
} elseif {$::env(TOP_ESTIMATED)} {
    result "verdict ESTIMATED"
} else {
    result "verdict PASS"
}
result [format "session seconds %.0f memory_mb %.0f" [expr {[sta::elapsed_run_time]}] [expr {[sta::memory_usage] / 1e6}]]
