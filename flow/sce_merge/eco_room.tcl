# ECO ROOM
# The B0 arbiter adds about 100 gates and two scan flops (some 12 um2) beside the write-slot arbiter.
# Padding on the arbiter's own cells keeps that much free space around them through every legalization,
# so this is sourced before each placement step.
set block [ord::get_db_block]
set arbiter {}
foreach inst [$block getInsts] {
    if {[string match u_*write_arbiter*/* [$inst getName]]} {
        lappend arbiter $inst
    }
}
if {![llength $arbiter]} {
    error "eco room: no cell of u_*write_arbiter* found"
}

set room 12.0
set site_area [expr {0.054 * 0.27}]
set padding [expr {int(ceil($room / (2 * [llength $arbiter] * $site_area)))}]
set_placement_padding -instances $arbiter -left $padding -right $padding
puts "eco room: [llength $arbiter] arbiter cells padded by $padding sites each side"
