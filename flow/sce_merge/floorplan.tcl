source [file join [file dirname [info script]] .. scan_swap.tcl]

# CORE SIZE
# The core holds the scan netlist's cells and the eight banks at 46% utilization.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.46
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The height is that of a column of four banks, with a 5.4 um gap between banks for the east column's
# wires and half a gap at each end. The width then follows from the area.
set bank_height 42.0
set gap 5.4
set height [expr {ceil((4 * $bank_height + 4 * $gap) / 0.54) * 0.54}]
set width [expr {ceil($core_area / $height / 0.216) * 0.216}]

# The outline is frozen and is a sign-off goal. Keeping the write-slot arbiter's ports added 61 cells
# after freeze, which at 46% asks for one more column of sites, so the core keeps its freeze width and
# utilization rises by about 0.1%.
set frozen_width 118.368
puts [format "floorplan: core width %.3f um at %.2f, held at the frozen %.3f um" $width $utilization $frozen_width]
set width $frozen_width

set margin 1.08
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.2f" \
    $cell_area $macro_area $core_area $utilization]
puts [format "floorplan: core %.3f x %.3f um, die %s" $width $height $::env(DIE_AREA)]
