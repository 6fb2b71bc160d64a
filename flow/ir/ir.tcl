foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(RC_SCRIPT)

# The platform gives M8 and M9 no resistance, which stops the analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set level $::env(LEVEL)
set volts $::env(VOLTS)
set out $::env(OUT)
file mkdir $out

# MACRO POWER
# MACRO_POWER lists masters and their power in mW: the specification's SRAM figures, and at the top each
# partition's own total.
set macro_mw 0.0
foreach {master mw} $::env(MACRO_POWER) {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
            incr count
        }
    }
    if {!$count} {
        error "ir: no instance of $master"
    }
    set macro_mw [expr {$macro_mw + $count * $mw}]
}

# LOGIC POWER
# On a floorplan no cell is placed yet, so the logic estimate is spread evenly over the tap cells,
# which stand at a fixed pitch in every row of the level's own area.
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}
if {![llength $taps]} {
    error "ir: the floorplan has no tap cells to carry the logic current"
}
foreach inst $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}
set logic_mw $::env(LOGIC_POWER)
set tap_power [expr {$logic_mw * 1e-3 / [llength $taps]}]
foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}
puts [format "ir: %s macros %.1f mW, logic %.1f mW over %d taps, supply %.3f V" \
    $level $macro_mw $logic_mw [llength $taps] $volts]

# SOURCES
# A partition is fed over its M5 supply pins. The top is fed at pads on its M9 straps: each rail has a
# square array of pads at BUMP_PITCH, the other rail's array sits half a pitch off in x and y.
set sources {}
if {[info exists ::env(BUMP_PITCH)]} {
    set pitch $::env(BUMP_PITCH)
    set pad $::env(PAD_SIZE)
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    foreach net {VDD VSS} offset [list [expr {$pitch / 4.0}] [expr {3 * $pitch / 4.0}]] voltage [list $volts 0.0] {
        set file [file join $out $net.vsrc]
        set sink [open $file w]
        set count 0
        for {set y $offset} {$y < $die_height} {set y [expr {$y + $pitch}]} {
            for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
                puts $sink [format "%.3f,%.3f,%.1f,%.3f" $x $y $pad $voltage]
                incr count
            }
        }
        close $sink
        dict set sources $net [list -vsrc $file]
        puts [format "ir: %s %d pads of %.0f um at %.0f um" $net $count $pad $pitch]
    }
} else {
    foreach net {VDD VSS} {
        dict set sources $net [list -source_type FULL]
    }
}

# ANALYSIS
# The worst instance pin of each rail is held to LIMIT_PCT of the supply.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set over {}
foreach net {VDD VSS} {
    set voltages [file join $out $net.voltage.csv]
    analyze_power_grid -net $net {*}[dict get $sources $net] \
        -voltage_file $voltages -error_file [file join $out $net.errors.txt]

    set source [open $voltages]
    gets $source
    set worst 0.0
    set where ""
    while {[gets $source line] >= 0} {
        lassign [split $line ,] inst pin layer x y voltage
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst at $x $y"
        }
    }
    close $source
    set percent [expr {100.0 * $worst / $volts}]
    puts [format "ir: %s %s worst drop %.2f mV (%.2f%% of %.2f V) at %s" $level $net [expr {1e3 * $worst}] $percent $volts $where]
    if {$percent > $::env(LIMIT_PCT)} {
        lappend over $net
    }
}
if {[llength $over]} {
    error "ir: $level drops more than $::env(LIMIT_PCT)% on [join $over { and }]"
}
