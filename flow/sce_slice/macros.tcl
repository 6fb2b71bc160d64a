# BANK ROW
# The eight banks stand in a row along the north edge, in pairs whose pins face a shared channel.
# The west bank of a pair is mirrored (MY) and the east one is not (R0), and pairs meet back to back.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend banks [list [$inst getName] $inst]
    }
}
if {[llength $banks] != 8} {
    error "bank row: found [llength $banks] fakeram7_256x32, expected 8"
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site 0.054

# The bank pins are M4 shapes 0.06 um above the bank's origin, so they meet M4 tracks (0.012 + n x 0.048)
# only where the origin is on that pitch. Rows and M4 tracks coincide every 2.16 um from the die origin.
set bank_grid 2.16

set bank [lindex $banks 0]
set bank_width [expr {double([[$bank getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[$bank getMaster] getHeight]) / $dbu}]
set quarter [expr {$core_width / 4}]
set y [expr {floor(($core_top - $bank_height) / $bank_grid) * $bank_grid}]

# Back-to-back banks of neighbouring pairs keep 0.1 um between them. The bank width is not a whole
# number of sites, and a gap of a fraction of a site broke metal spacing on M1 to M4 in routing.
set pair_gap 0.1

for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {$core_x + ceil($pair * $quarter / $site) * $site}]
    set east [expr {$core_x + floor((($pair + 1) * $quarter - $bank_width - $pair_gap) / $site) * $site}]
    place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] -location [list $west $y] -orientation MY -exact
    place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] -location [list $east $y] -orientation R0 -exact
}

foreach bank $banks {
    $bank setPlacementStatus LOCKED
    set box [$bank getBBox]
    puts [format "bank row: %s %s at %.3f %.3f" [$bank getName] [$bank getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# CHANNEL MOUTHS
# The read data of every bank leaves its channel here and runs along the top of the lane band to the
# crossbar. With cells packed into the mouths the router ran out of tracks where the wires turn, up to
# about 2 um beyond the channel on either side. A soft blockage keeps global placement out of the 6.48 um
# (24 rows) below each channel, widened by 2.16 um each way. Legalization may still use it.
set mouth_depth [expr {round(6.48 * $dbu)}]
set mouth_side [expr {round(2.16 * $dbu)}]
for {set pair 0} {$pair < 4} {incr pair} {
    set west_box [[lindex $banks [expr {2 * $pair}]] getBBox]
    set east_box [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    set x0 [expr {[$west_box xMax] - $mouth_side}]
    set x1 [expr {[$east_box xMin] + $mouth_side}]
    set y1 [$west_box yMin]
    set mouth [odb::dbBlockage_create $block $x0 [expr {$y1 - $mouth_depth}] $x1 $y1]
    $mouth setSoft
}
