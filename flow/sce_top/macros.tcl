source [file join [file dirname [info script]] sizes.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc instances_of {master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "macro placement: found [llength $found] $master, expected $count"
    }
    lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# SLICES
# A 2 x 2 block east of the ingest strip, flush with the top of the core: slices 0 and 1 in the south row,
# 2 and 3 in the north row, all R0 so that their load pins face west and their rows east. The channels
# are rounded down to the site and row grid, so neither exceeds the allowed width.
lassign [master_size sce_slice] slice_width slice_height
set north_y [snap_down [expr {$core_top - $halo - $slice_height}] $macro_grid_y]
set south_y [snap_up [expr {$north_y - $channel - $slice_height}] $macro_grid_y]
set west_x [snap_up [expr {$core_x + $strip}] $macro_grid_x]
set east_x [snap_down [expr {$west_x + $slice_width + $channel}] $macro_grid_x]
foreach slice [instances_of sce_slice 4] index {0 1 2 3} {
    set x [expr {$index % 2 ? $east_x : $west_x}]
    set y [expr {$index / 2 ? $north_y : $south_y}]
    place_macro -macro_name [$slice getName] -location [list $x $y] -orientation R0 -exact
}
set slices_right [expr {$east_x + $slice_width}]
puts [format "macro placement: channels of %.3f um between the slice columns and %.3f um between the rows" \
    [expr {$east_x - $west_x - $slice_width}] [expr {$north_y - $south_y - $slice_height}]]

# MERGE UNIT
# Against the east edge of the core, its top on the south edge of the keep-out.
lassign [master_size sce_merge] merge_width merge_height
set merge [instances_of sce_merge 1]
set merge_x [snap_down [expr {$core_right - $merge_width}] $macro_grid_x]
set merge_y [snap_down [expr {$die_top - $keepout - $merge_height}] $macro_grid_y]
if {$merge_y < $core_y + $egress} {
    error "macro placement: the merge unit leaves [format %.2f [expr {$merge_y - $core_y}]] um for the egress band"
}
place_macro -macro_name [$merge getName] -location [list $merge_x $merge_y] -orientation R0 -exact

# SELECTION SRAMS
# Upright in the spine, mirrored so that their pins face east toward the mask reader and the merge unit.
# Their backs block M1 to M4, so they stand clear of the east-edge pins of slices 1 and 3, each as near
# the middle of the merge unit as the free spans allow.
lassign [master_size fakeram_256x64] sram_width sram_height
set sram_x [snap_up [expr {$slices_right + $sram_gap}] $macro_grid_x]
set middle [expr {$merge_y + $merge_height / 2}]

set slice_master [[ord::get_db] findMaster sce_slice]
set pin_low $slice_height
set pin_high 0.0
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    if {[$box xMax] >= [$slice_master getWidth] - 1} {
        set pin_low [expr {min($pin_low, double([$box yMin]) / $dbu)}]
        set pin_high [expr {max($pin_high, double([$box yMax]) / $dbu)}]
    }
}

set spans [list [list [expr {$core_y + $halo}] [expr {$core_top - $halo}]]]
foreach index {1 3} {
    set slice_y [expr {$index / 2 ? $north_y : $south_y}]
    set low [expr {$slice_y + $pin_low - $halo}]
    set high [expr {$slice_y + $pin_high + $halo}]
    set cut {}
    foreach span $spans {
        lassign $span from to
        if {$high <= $from || $low >= $to} {
            lappend cut $span
            continue
        }
        if {$low > $from} {
            lappend cut [list $from $low]
        }
        if {$high < $to} {
            lappend cut [list $high $to]
        }
    }
    set spans $cut
}

foreach sram [instances_of fakeram_256x64 2] {
    set best ""
    foreach span $spans {
        lassign $span from to
        set from [snap_up $from $macro_grid_y]
        if {$to - $from < $sram_height} {
            continue
        }
        set y [expr {max($from, min($to - $sram_height, $middle - $sram_height / 2))}]
        set y [snap_down $y $macro_grid_y]
        set distance [expr {abs($y + $sram_height / 2 - $middle)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $y $distance $span]
        }
    }
    if {$best eq ""} {
        error "macro placement: no span of the spine clear of the slice pins holds [$sram getName]"
    }
    lassign $best y distance span
    place_macro -macro_name [$sram getName] -location [list $sram_x $y] -orientation MY -exact

    lassign $span from to
    set rest [lsearch -all -inline -not -exact $spans $span]
    if {$y - $halo - $from > 0} {
        lappend rest [list $from [expr {$y - $halo}]]
    }
    if {$to - ($y + $sram_height + $halo) > 0} {
        lappend rest [list [expr {$y + $sram_height + $halo}] $to]
    }
    set spans $rest
}
if {$sram_x + $sram_width + $halo > $merge_x} {
    error "macro placement: the selection SRAMs reach the merge unit"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        puts [format "macro placement: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

# MONITOR KEEP-OUT
# No cell and no M1 to M5 wire in the die's north-east corner. The rows there are cut short too,
# so that no rail or tap is drawn inside it.
set keep_x [expr {round(($die_right - $keepout) * $dbu)}]
set keep_y [expr {round(($die_top - $keepout) * $dbu)}]
set keep_right [$die xMax]
set keep_top [$die yMax]
odb::dbBlockage_create $block $keep_x $keep_y $keep_right $keep_top
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keep_x $keep_y $keep_right $keep_top
}

foreach old [$block getRows] {
    set box [$old getBBox]
    if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} {
        continue
    }
    set site_master [$old getSite]
    set pitch [$old getSpacing]
    set count [expr {($keep_x - [$box xMin]) / $pitch}]
    lassign [$old getOrigin] origin_x origin_y
    set name [$old getName]
    set orient [$old getOrient]
    odb::dbRow_destroy $old
    odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $count $pitch
}
puts [format "macro placement: keep-out from %.3f %.3f" [expr {double($keep_x) / $dbu}] [expr {double($keep_y) / $dbu}]]
