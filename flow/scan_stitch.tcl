set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < [llength $chains]} {
    error "scan stitch: [llength $flops] scan flops for [llength $chains] chains"
}

# PORTS
# Chains are cut from the flops in vertical bands of equal count, and each chain takes the band under the
# middle of its two pins.
set port_x {}
foreach chain $chains {
    set sum 0
    foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "scan stitch: no port $name"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        incr sum [expr {[$box xMin] + [$box xMax]}]
    }
    lappend port_x [list $chain $sum]
}
set band_chains {}
foreach pair [lsort -integer -index 1 $port_x] {
    lappend band_chains [lindex $pair 0]
}

# ORDER
# Each band is walked in an even number of strips, up and down in turn, so that its chain starts and ends
# at the south edge beside its ports. The design has no synchronizer, so any flop may end a chain.
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set band_count [llength $chains]
set order {}
for {set band 0} {$band < $band_count} {incr band} {
    set members [lrange $flops [expr {$band * $count / $band_count}] [expr {($band + 1) * $count / $band_count - 1}]]
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]

    # Strips about two flop pitches wide keep each step short in both directions.
    set pitch [expr {sqrt(max($width * $height, 1.0) / [llength $members])}]
    set strips [expr {max(2, 2 * int(round($width / (4.0 * $pitch))))}]

    set walk {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $members [expr {$strip * [llength $members] / $strips}] [expr {($strip + 1) * [llength $members] / $strips - 1}]]
        if {$strip % 2} {
            lappend walk {*}[lsort -integer -decreasing -index 2 $part]
        } else {
            lappend walk {*}[lsort -integer -increasing -index 2 $part]
        }
    }
    lappend order [lindex $band_chains $band] $walk
}

# LINKS
# SDFH has only QN, so every flop inverts. The record gives the shift test each chain's inversion count.
set record [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
foreach {chain walk} $order {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in\[$chain\]]
        $scan_in connect $previous
    }
    set box [[lindex [$scan_in getBPins] 0] getBBox]
    set last_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set last_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length 0

    foreach flop $walk {
        lassign $flop inst x y
        set scan_data [$inst findITerm SI]
        $scan_data disconnect
        $scan_data connect $previous

        # A kept register may have no load, and its QN still has to carry the chain.
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_[$inst getName]]
            $output connect $previous
        }
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }

    # TIE TO BUFFER
    # The RTL ties scan_out low until the chain exists. The tie goes, and a buffer beside the last flop
    # drives the port, so the port wire is not a load on the flop's own logic.
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set port_net [$scan_out getNet]
    set net $port_net
    set pins 2
    while {$net ne "NULL"} {
        set output NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != $pins} {
            error "scan stitch: scan_out\[$chain\] is not driven by a tie of its own"
        }
        set driver [$output getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} {
            set next NULL
        } elseif {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        } else {
            error "scan stitch: scan_out\[$chain\] is driven by [$driver getName] ($master), not by a tie"
        }
        odb::dbInst_destroy $driver
        if {$net ne $port_net} {
            odb::dbNet_destroy $net
        }
        set net $next
        set pins 1
    }

    set last_inst [lindex $walk end 0]
    regexp {_ASAP7_75t_[A-Z]+$} [[$last_inst getMaster] getName] flavor
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2$flavor] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set box [$last_inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    set box [[lindex [$scan_out getBPins] 0] getBBox]
    incr length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $last_x) + abs(([$box yMin] + [$box yMax]) / 2 - $last_y)}]
    set flop_count [llength $walk]
    set first [[lindex $walk 0 0] getName]
    set last [$last_inst getName]
    puts $record "chain $chain flops $flop_count inversions $flop_count first $first last $last"
    puts [format "scan stitch: chain %d, %d flops, %.2f mm" $chain $flop_count [expr {double($length) / $dbu / 1000}]]
}
close $record
global_connect

# CHECK
# Every scan flop must now shift from its chain, not from its own output.
foreach flop $flops {
    set inst [lindex $flop 0]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        error "scan stitch: [$inst getName] is on no chain"
    }
}
