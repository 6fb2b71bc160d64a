set level $::env(LEVEL)

# PLANNED FLOORPLAN
# Pins by side, allowed macro orientations and the utilization target of each level.
set plan {
    sce_slice {
        utilization 54.0
        orientations {R0 MY}
        max_layer M5
        sides {west {load_*} east {idx_* pass_* res_*}}
    }
    sce_merge {
        utilization 46.0
        orientations {R0}
        max_layer M5
        sides {west {s[0-3]_* mask_* selw_* pass_*} south {pout_*}}
    }
    sce_top {
        max_layer M7
        keepout 30.0
        channel 10.0
    }
}
if {![dict exists $plan $level]} {
    error "floorplan check: no plan for $level"
}
set rules [dict get $plan $level]

if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set misses 0
proc report {item pass text} {
    puts [format "%-4s %-28s %s" [expr {$pass ? "ok" : "MISS"}] $item $text]
    if {!$pass} {
        incr ::misses
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc physical {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# ROUTING LAYERS
# Both the flow's setting and what the database holds must stop at the planned layer.
set max_layer [dict get $rules max_layer]
set config [read [open $::env(CONFIG)]]
if {[regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> configured]} {
    report max_routing_layer [expr {$configured eq $max_layer}] "config $configured, planned $max_layer"
} else {
    report max_routing_layer 0 "MAX_ROUTING_LAYER not set in $::env(CONFIG)"
}
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set stored [$block getMaxRoutingLayer]
if {$stored > 0} {
    report routing_layers_in_database [expr {$stored == $top_level}] "level $stored, planned $top_level ($max_layer)"
} else {
    puts [format "%-4s %-28s %s" -- routing_layers_in_database "not held in a DEF"]
}

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
report signal_pin_layers [expr {![llength $high_pins]}] \
    [string trim "[llength $high_pins] pins above $max_layer [lrange [lsort -unique $high_pins] 0 4]"]

# UTILIZATION
# The netlist's own standard cells (at their present size) and the macros, over the core. Taps and the
# buffers that repair inserted are left out, because the target is that of the netlist at RTL freeze.
# The figure with every placed cell is printed beside it.
if {[dict exists $rules utilization]} {
    set netlist_area 0.0
    set inserted_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[physical $master] || [$inst getSourceType] eq "DIST"} {
            continue
        } elseif {[$inst getSourceType] eq "TIMING"} {
            set inserted_area [expr {$inserted_area + $area}]
        } else {
            set netlist_area [expr {$netlist_area + $area}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * ($netlist_area + $macro_area) / $core_area}]
    set placed [expr {100.0 * ($netlist_area + $inserted_area + $macro_area) / $core_area}]
    set target [dict get $rules utilization]
    report utilization [expr {abs($utilization - $target) <= 1.0}] [format \
        "%.2f%% (cells %.1f + macros %.1f over core %.1f um2), target %.0f%% +-1, with repair buffers %.2f%%" \
        $utilization $netlist_area $macro_area $core_area $target $placed]
}

# SLVT SHARE
# Standard cells of the SLVT flavour over all standard cells, taps and fill aside. The limit is the
# specification's 35%; SLVT_LIMIT sets another for the check's own test.
set slvt_limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
    set slvt_limit $::env(SLVT_LIMIT)
}
set all_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} {
        continue
    }
    incr all_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
if {$all_cells == 0} {
    error "floorplan check: no standard cell to count"
}
set slvt_share [expr {100.0 * $slvt_cells / $all_cells}]
report slvt_share [expr {$slvt_share <= $slvt_limit}] [format "%.1f%% (%d of %d cells), at most %.0f%%" \
    $slvt_share $slvt_cells $all_cells $slvt_limit]

# MACROS
if {[dict exists $rules orientations]} {
    set allowed [dict get $rules orientations]
    set banks {}
    set wrong {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend banks [list [[$inst getBBox] xMin] [$inst getOrient] [$inst getName]]
            if {[$inst getOrient] ni $allowed} {
                lappend wrong "[$inst getName] [$inst getOrient]"
            }
        }
    }
    report macro_orientation [expr {![llength $wrong]}] \
        "[llength $banks] macros, allowed $allowed[expr {[llength $wrong] ? ", not [join $wrong {, }]" : ""}]"

    # Facing pairs: from west to east the banks go MY, R0, MY, R0, so that each pair's pins share a channel.
    if {$allowed eq {R0 MY}} {
        set sequence [lmap bank [lsort -integer -index 0 $banks] {lindex $bank 1}]
        set pairs [expr {[llength $sequence] % 2 == 0}]
        foreach {west east} $sequence {
            if {$west ne "MY" || $east ne "R0"} {
                set pairs 0
            }
        }
        report macro_pairs $pairs "west to east: $sequence"
    }
}

# PIN SIDES
if {[dict exists $rules sides]} {
    dict for {side patterns} [dict get $rules sides] {
        foreach pattern $patterns {
            set count 0
            set off {}
            foreach bterm [$block getBTerms] {
                if {![string match $pattern [$bterm getName]]} {
                    continue
                }
                incr count
                set box [$bterm getBBox]
                set on_side [dict get [list \
                    west [expr {[$box xMin] == [$die xMin]}] \
                    east [expr {[$box xMax] == [$die xMax]}] \
                    south [expr {[$box yMin] == [$die yMin]}] \
                    north [expr {[$box yMax] == [$die yMax]}]] $side]
                if {!$on_side} {
                    lappend off [$bterm getName]
                }
            }
            report "pins $pattern" [expr {$count > 0 && ![llength $off]}] \
                [string trim "$count planned on the $side edge, [llength $off] elsewhere [lrange $off 0 4]"]
        }
    }
}

# SUPPLY PINS
# A partition's supply pins are its M5 straps, where the top's grid lands.
if {$level ne "sce_top"} {
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        set layers {}
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set layers [lsort -unique $layers]
        report "supply pins $net" [expr {$layers eq "M5"}] "on [expr {[llength $layers] ? $layers : {no layer}}]"
    }
}

# MONITOR KEEP-OUT
# The die's north-east corner holds no cell, no macro and no M1 to M5 shape. The obstructions that
# reserve it are not shapes.
if {[dict exists $rules keepout]} {
    set side [expr {round([dict get $rules keepout] * $dbu)}]
    set x0 [expr {[$die xMax] - $side}]
    set y0 [expr {[$die yMax] - $side}]
    set x1 [$die xMax]
    set y1 [$die yMax]

    set inside {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            lappend inside [$inst getName]
        }
    }
    report keepout_instances [expr {![llength $inside]}] [string trim "[llength $inside] in the corner [lrange $inside 0 4]"]

    set low [[$tech findLayer M1] getRoutingLevel]
    set high [[$tech findLayer M5] getRoutingLevel]
    proc in_band {layer} {
        expr {$layer ne "NULL" && [$layer getRoutingLevel] >= $::low && [$layer getRoutingLevel] <= $::high}
    }

    set shapes [dict create supply 0 signal 0 pin 0]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[in_band [$box getTechLayer]] && [overlaps $box $x0 $y0 $x1 $y1]} {
                    dict incr shapes supply
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia] && [in_band [$shape getTechLayer]] && [overlaps $shape $x0 $y0 $x1 $y1]} {
                dict incr shapes signal
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[in_band [$box getTechLayer]] && [overlaps $box $x0 $y0 $x1 $y1]} {
                    dict incr shapes pin
                }
            }
        }
    }
    set total [expr {[dict get $shapes supply] + [dict get $shapes signal] + [dict get $shapes pin]}]
    report keepout_shapes [expr {$total == 0}] [format "%d M1 to M5 shapes in the corner (supply %d, signal %d, pins %d)" \
        $total [dict get $shapes supply] [dict get $shapes signal] [dict get $shapes pin]]
}

# CHANNELS
# Partitions that face each other with nothing between them are a plain channel. The spine, where
# other macros stand, is not.
if {[dict exists $rules channel]} {
    set limit [dict get $rules channel]
    set partitions {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            if {[string match sce_* [[$inst getMaster] getName]]} {
                lappend partitions $inst
            }
        }
    }
    set widest 0.0
    set faults {}
    foreach first $partitions {
        foreach second $partitions {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set gap {}
            if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                set y0 [expr {max([$a yMin], [$b yMin])}]
                set y1 [expr {min([$a yMax], [$b yMax])}]
                if {[$a xMax] <= [$b xMin]} {
                    set gap [list [$a xMax] $y0 [$b xMin] $y1]
                } elseif {[$b xMax] <= [$a xMin]} {
                    set gap [list [$b xMax] $y0 [$a xMin] $y1]
                }
            } elseif {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
                set x0 [expr {max([$a xMin], [$b xMin])}]
                set x1 [expr {min([$a xMax], [$b xMax])}]
                if {[$a yMax] <= [$b yMin]} {
                    set gap [list $x0 [$a yMax] $x1 [$b yMin]]
                } elseif {[$b yMax] <= [$a yMin]} {
                    set gap [list $x0 [$b yMax] $x1 [$a yMin]]
                }
            }
            if {![llength $gap]} {
                continue
            }
            set plain 1
            foreach other $macros {
                if {$other ne $first && $other ne $second && [overlaps [$other getBBox] {*}$gap]} {
                    set plain 0
                }
            }
            if {!$plain} {
                continue
            }
            lassign $gap x0 y0 x1 y1
            set width [microns [expr {min($x1 - $x0, $y1 - $y0)}]]
            set widest [expr {max($widest, $width)}]
            if {$width > $limit} {
                lappend faults [format "%s to %s %.2f um" [$first getName] [$second getName] $width]
            }
        }
    }
    report channels [expr {![llength $faults]}] [string trim [format "widest plain channel %.2f um, limit %.0f um %s" \
        $widest $limit [join $faults {, }]]]
}

if {$misses} {
    error "floorplan check: $level missed $misses of its planned items"
}
puts "floorplan check: $level as planned"
