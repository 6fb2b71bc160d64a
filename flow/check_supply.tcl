# SUPPLY CONNECTIONS
# Every supply pin of every instance must be on VDD or VSS, and each grid must hang together.
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    puts "supply check: [join [lrange $open 0 19] {, }]"
    error "supply check: [llength $open] supply pins unconnected"
}

# Before placement only the grid itself can be judged.
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
foreach net {VDD VSS} {
    if {$placed} {
        check_power_grid -net $net
    } else {
        check_power_grid -net $net -floorplanning
    }
}
puts "supply check: every supply pin connected, grids whole"
