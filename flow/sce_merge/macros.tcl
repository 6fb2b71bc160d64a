# BANK COLUMNS
# Two columns of four banks along the east edge, all R0, so that every bank's pins face west.
# The west column faces the scatter crossbar, the east one a channel, and stacked banks leave gaps for
# the east column's wires.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend banks [list [$inst getName] $inst]
    }
}
if {[llength $banks] != 8} {
    error "bank columns: found [llength $banks] fakeram7_256x32, expected 8"
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site 0.054

# The bank pins are M4 shapes 0.06 um above the bank's origin, so they meet M4 tracks (0.012 + n x 0.048)
# only where the origin is on that pitch. Rows and M4 tracks coincide every 2.16 um from the die origin.
set bank_grid 2.16

set master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set pitch [expr {$core_height / 4}]

# The channel takes the east column's 75 pins a bank and their hold buffers.
set channel 8.0
set east [expr {$core_x + floor(($core_right - $bank_width - $core_x) / $site) * $site}]
set west [expr {$core_x + floor(($east - $channel - $bank_width - $core_x) / $site) * $site}]

for {set index 0} {$index < 8} {incr index} {
    set x [expr {$index < 4 ? $west : $east}]
    set level [expr {$index % 4}]
    set y [expr {round(($core_y + $level * $pitch + ($pitch - $bank_height) / 2) / $bank_grid) * $bank_grid}]
    place_macro -macro_name [[lindex $banks $index] getName] -location [list $x $y] -orientation R0 -exact
}

foreach bank $banks {
    $bank setPlacementStatus LOCKED
    set box [$bank getBBox]
    puts [format "bank columns: %s %s at %.3f %.3f" [$bank getName] [$bank getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
