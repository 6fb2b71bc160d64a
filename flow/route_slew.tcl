# POST-ROUTE SLEW REPAIR
# Sourced after detailed routing (POST_DETAIL_ROUTE_TCL), before fill.
#
# Sign-off reads slew on every net in both modes, the scan_en tree too, although each mode holds that
# port at a constant. Repair before routing leaves a net under case analysis as it is, so an enable
# leaf that timing repair gave a small driver reached the routed layout over the limit (merge unit and
# top, 0.324 to 0.328 ns against 0.32 at SS). Here the case analysis is taken off, the routed wires are
# extracted, and every driver of a net whose pins come within ROUTE_SLEW_MARGIN percent of their slew
# limit is sized up in place, one drive strength a round. The cells that grew are legalised with every
# other cell held, the nets on them are routed again, and the result is extracted and reported anew.
# Nothing else changes: no buffer is added, no logic is changed, and a design without such nets comes
# out as it went in.

set slew_margin $::env(ROUTE_SLEW_MARGIN)
set slew_report [file join $::env(REPORTS_DIR) 5_route_slew.rpt]
set slew_rounds 8
set slew_block [ord::get_db_block]

# The level SDCs hold scan_en, and only it, by case analysis.
unset_case_analysis [get_ports scan_en]

proc route_slew_extract {name} {
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
}

# Pins over their limit less the margin, as {pin slew limit} from the timer's own report. The limit is
# the Liberty's (0.32 ns for every kit cell at SS), tightened for this report alone. It holds at output
# ports too, because a partition's output slew is what the top's cell pins receive.
proc route_slew_violators {margin} {
    set file [file join $::env(REPORTS_DIR) 5_route_slew_check.rpt]
    set_max_transition [expr {320.0 * (100 - $margin) / 100}] [current_design]
    report_check_types -max_slew -violators -max_count 100000 > $file
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    file delete $file
    set found {}
    foreach line $lines {
        if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
            continue
        }
        if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
            puts $line
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            error "route slew: unread line in the slew report: $line"
        }
        lappend found [list $pin $slew $limit]
    }
    return $found
}

# The instance that drives the net on a pin or an output port, or "" where an input port drives it.
proc route_slew_driver {block pin_name} {
    if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "route slew: no instance $inst_name"
        }
        set net [[$inst findITerm $term_name] getNet]
    } else {
        set port [$block findBTerm $pin_name]
        if {$port eq "NULL"} {
            error "route slew: no port $pin_name"
        }
        set net [$port getNet]
    }
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The next stronger cell of the same family and threshold voltage that may be used, or "".
proc route_slew_stronger {master_name} {
    if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> family whole part fast suffix]} {
        return ""
    }
    set strength [expr {$whole + ($part eq "" ? 0 : "0.[string range $part 1 end]")}]
    set best ""
    set best_strength 0
    set cell [lindex [get_lib_cells */$master_name] 0]
    foreach equivalent [sta::find_equiv_cells $cell] {
        set name [$equivalent name]
        if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> other_family other_whole other_part other_fast other_suffix]} {
            continue
        }
        if {$other_family ne $family || $other_suffix ne $suffix} {
            continue
        }
        set skip 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip || [[ord::get_db] findMaster $name] eq "NULL"} {
            continue
        }
        set other [expr {$other_whole + ($other_part eq "" ? 0 : "0.[string range $other_part 1 end]")}]
        if {$other > $strength && ($best eq "" || $other < $best_strength)} {
            set best $name
            set best_strength $other
        }
    }
    return $best
}

route_slew_extract 5_route_slew
set first [route_slew_violators $slew_margin]
set report [open $slew_report w]
puts $report "post-route slew repair: [llength $first] pins within $slew_margin% of their slew limit after routing"

# SIZING
set resized [dict create]
for {set round 1} {$round <= $slew_rounds} {incr round} {
    set violators [expr {$round == 1 ? $first : [route_slew_violators $slew_margin]}]
    set drivers [dict create]
    foreach item $violators {
        set driver [route_slew_driver $slew_block [lindex $item 0]]
        if {$driver eq ""} {
            puts $report "  round $round: [lindex $item 0] has no cell driver to size"
            continue
        }
        dict set drivers [$driver getName] $driver
    }
    set changed 0
    foreach name [lsort [dict keys $drivers]] {
        set inst [dict get $drivers $name]
        set master [[$inst getMaster] getName]
        set stronger [route_slew_stronger $master]
        if {$stronger eq ""} {
            puts $report "  round $round: $name ($master) has no stronger cell"
            continue
        }
        replace_cell $name $stronger
        puts $report "  round $round: $name $master -> $stronger"
        if {![dict exists $resized $name]} {
            dict set resized $name $master
        }
        incr changed
    }
    if {!$changed} {
        break
    }
}

# LEGALISATION AND ROUTING
# Every cell but those that grew is held while the rows are legalised; then the nets on the cells that
# grew or moved lose their wires and are routed again.
if {[dict size $resized]} {
    set held {}
    set before [dict create]
    foreach inst [$slew_block getInsts] {
        set name [$inst getName]
        dict set before $name [$inst getLocation]
        if {![dict exists $resized $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set touched [dict create]
    foreach inst [$slew_block getInsts] {
        set name [$inst getName]
        if {[dict exists $resized $name] || [$inst getLocation] ne [dict get $before $name]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net [dict values $touched] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_slew_drc.rpt] -verbose 1
    puts $report "resized [dict size $resized] cells, routed [dict size $touched] nets again"
    route_slew_extract 5_route_slew
    set left [route_slew_violators $slew_margin]
    puts $report "after routing: [llength $left] pins within $slew_margin% of their slew limit"
    foreach item $left {
        puts $report "  [join $item { }]"
    }
} else {
    puts $report "no cell resized"
}
set worst [route_slew_violators 0]
puts $report "over the limit itself: [llength $worst] pins"
foreach item $worst {
    puts $report "  [join $item { }]"
}
close $report
set_case_analysis 0 [get_ports scan_en]
puts "route slew: [dict size $resized] cells resized, [llength $worst] pins over the slew limit (report $slew_report)"
