# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS
# Every M5 strap is also one of the partition's supply pins. The straps run at half the platform's pitch
# because a partition may drop only 0.5% of the supply.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set pitch 2.7
set strap_width 0.12
set strap_spacing 0.072
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# The merge unit's logic draws 68 mW against the slice's 20 mW, and its rows between and beside the bank
# columns are short and hang on few straps. Over the bank columns its straps stand twice as dense, so its
# offset is chosen on that finer lattice.
set merge [expr {[$block getName] eq "sce_merge"}]
set lattice [expr {$merge ? $pitch / 2 : $pitch}]

# BANK PIN EDGES
# A strap pair at the edge where a bank's pins lie puts its via stacks into the channel mouth below it,
# where the bank's wires turn into the rows, and the slice overflowed there.
set edges {}
set banks_west $core_east
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $dbu}]
    set east [expr {double([$box xMax]) / $dbu}]
    set banks_west [expr {min($banks_west, $west)}]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            lappend pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    lappend edges [expr {$mean < ($west + $east) / 2 ? $west : $east}]
}

# STRAP OFFSET
# The offset keeps every pair as far as it can from every pin edge, in steps of the M5 track pitch. The
# grid puts the first strap 0.132 um further in than the offset alone.
set best_offset 0.0
set best_clearance -1.0
for {set step 0} {$step * 0.048 < $lattice} {incr step} {
    set offset [expr {$step * 0.048}]
    set clearance 1e9
    foreach edge $edges {
        set phase [expr {fmod($edge - ($core_west + 0.132 + $offset), $lattice)}]
        if {$phase < 0} {
            set phase [expr {$phase + $lattice}]
        }
        set gap [expr {$phase <= $pair_width ? 0.0 : min($phase - $pair_width, $lattice - $phase)}]
        set clearance [expr {min($clearance, $gap)}]
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set best_offset $offset
    }
}
puts [format "pdn: M5 strap pairs every %.2f um, offset %.3f um, %.2f um clear of %d bank pin edges" \
    $pitch $best_offset $best_clearance [llength $edges]]

# CORE GRID
# Rails on M1 and M2 under every row, and the M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $best_offset -extend_to_boundary

# MERGE BANK COLUMNS
# From one pitch west of the banks to the east edge, a second set of pairs stands halfway between the first.
# The east edge has no pins, so one more pair stands there for the row ends.
if {$merge} {
    set first [expr {$core_west + 0.132 + $best_offset + $pitch / 2}]
    set skip [expr {int(ceil(($banks_west - $pitch - $first) / $pitch))}]
    set count [expr {int(floor(($core_east - $pair_width - $first) / $pitch)) - $skip + 1}]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $pitch \
        -offset [expr {$best_offset + $pitch / 2 + $skip * $pitch}] -number_of_straps $count -extend_to_boundary

    set last_east [expr {$first + ($skip + $count - 1) * $pitch + $pair_width}]
    set east_pair [expr {$core_east - $pair_width - 0.048}]
    if {$east_pair - $last_east >= 2 * $strap_spacing} {
        add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $pitch \
            -offset [expr {$east_pair - $core_west - 0.132}] -number_of_straps 1 -extend_to_boundary
    }
    puts [format "pdn: %d more pairs from %.2f um" $count [expr {$first + $skip * $pitch}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The banks carry their supply on M4 rails across their whole width, and the core straps on M5 cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
