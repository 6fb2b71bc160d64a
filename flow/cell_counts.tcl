read_db $::env(ODB)

# COUNT
# Taps and fill are left out. Vt is the suffix of the master's name.
set counts [dict create total 0 flops 0 buffers 0 macros 0 LVT 0 RVT 0 SLVT 0]
set suffix_vt {L LVT R RVT SL SLVT}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    dict incr counts total
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    }
    if {[regexp {^BUF} $master]} {
        dict incr counts buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
        dict incr counts [dict get $suffix_vt $suffix]
    }
}

set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]
puts "level,stage,cells,flops,buffers,lvt,rvt,slvt,slvt_pct,macros"
puts [format "count,%s,%s,%d,%d,%d,%d,%d,%d,%.1f,%d" $::env(LEVEL) $::env(STAGE) \
    [dict get $counts total] [dict get $counts flops] [dict get $counts buffers] \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_share [dict get $counts macros]]
if {$slvt_share > 35.0} {
    error "cell counts: SLVT is [format %.1f $slvt_share]% of cells, over 35%"
}
