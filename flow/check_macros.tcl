# MACRO LEGALITY
# Every macro must be locked inside the core, on the site grid, in an allowed orientation and clear of the others.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set allowed $::env(MACRO_ORIENTATIONS)

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set faults {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {LOCKED FIRM}} {
        lappend faults "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} {
        lappend faults "$name is off the site grid"
    }
    if {[$macro getOrient] ni $allowed} {
        lappend faults "$name is [$macro getOrient], not one of $allowed"
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

if {[llength $macros] != $::env(MACRO_COUNT)} {
    lappend faults "[llength $macros] macros placed, expected $::env(MACRO_COUNT)"
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "macro check: $fault"
    }
    error "macro check: [llength $faults] faults"
}
puts "macro check: [llength $macros] macros legal"
