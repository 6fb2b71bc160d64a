source [file join [file dirname [info script]] .. scan_swap.tcl]

# CORE SIZE
# The core holds the scan netlist's cells and the eight banks at 54% utilization.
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
set utilization 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The core is square. Its width is rounded up to 0.216 um (four sites) and its height to two rows.
set side [expr {sqrt($core_area)}]
set width [expr {ceil($side / 0.216) * 0.216}]
set height [expr {ceil($core_area / $width / 0.54) * 0.54}]

# Each quarter of the width holds one pair of banks and the channel between them.
set bank_width 8.36
set channel [expr {$width / 4 - 2 * $bank_width}]
if {$channel < 5.0} {
    error "floorplan: a channel of [format %.2f $channel] um leaves no room for the read buses and hold buffers"
}

# The margin keeps pins off the rows and is a whole number of sites and rows.
set margin 1.08
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.2f" \
    $cell_area $macro_area $core_area $utilization]
puts [format "floorplan: core %.3f x %.3f um, channel %.2f um, die %s" \
    $width $height $channel $::env(DIE_AREA)]
