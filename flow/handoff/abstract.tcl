source flow/sce_top/sizes.tcl
read_db $::env(ODB)

# WHOLE LAYERS
# Every layer that the top uses is blocked over the whole die, so that the chip routes nothing through it.
write_abstract_lef -bloat_occupied_layers $::env(OUT)

# SHAPES WITHOUT THE KEEP-OUT'S OWN BLOCKAGES
# The monitor keep-out is held by a placement blockage and routing obstructions on M1 to M5, which the
# abstract would show as blocked. Without them, a second abstract gives the shapes that really lie there.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set keep_x [expr {round(([$die xMax] / double($dbu) - $keepout) * $dbu)}]
set keep_y [expr {round(([$die yMax] / double($dbu) - $keepout) * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $keep_x && [$box yMin] >= $keep_y} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_factor 0 $::env(SHAPES)
puts [format "handoff: keep-out from %.3f %.3f" [expr {double($keep_x) / $dbu}] [expr {double($keep_y) / $dbu}]]
puts "handoff: wrote $::env(OUT) and $::env(SHAPES)"
