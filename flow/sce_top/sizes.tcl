# FLOORPLAN SIZES (um)
# The partitions' outlines come from their LEFs, and these bands are laid around them.
set margin 1.08         ;# die edge to core, four rows and twenty sites
set strip 10.0          ;# ingest register and load fan-out along the west edge
set channel 10.0        ;# between the slices, the widest plain channel allowed
set halo 2.0            ;# between a partition and the top's rows
set spine 30.0          ;# the two selection SRAMs, with the mask reader and store on their pin side
set egress 20.0         ;# drain buffer and egress pins under the merge unit
set keepout 30.0        ;# monitor keep-out at the die's north-east corner
set sram_gap 4.0        ;# slice result pins to the back of the selection SRAMs
set site 0.054
set row 0.27

# Partition and SRAM pins sit on M4 and M5 tracks (0.012 + n x 0.048 from the origin), so a macro's
# pins meet the top's tracks only where its origin is on that pitch from the die origin. These grids
# hold the site and row grids as well.
set macro_grid_x 0.432
set macro_grid_y 2.16

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no LEF for $name"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
