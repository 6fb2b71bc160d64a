read_db $::env(ODB)
set block [ord::get_db_block]

# FIND THE OUTPUT FLOP
# Walk back from the port through buffers and inverters to the flop that drives it.
set output $::env(OUTPUT)
set bterm [$block findBTerm $output]
if {$bterm eq "NULL"} {
    error "break reset: no port $output"
}
set net [$bterm getNet]
set flop {}
for {set depth 0} {$depth < 8 && $flop eq ""} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "break reset: net [$net getName] has no driver"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[[$driver getMaster] isSequential]} {
        set flop $driver
    } elseif {[llength $inputs] == 1} {
        set net [[lindex $inputs 0] getNet]
    } else {
        error "break reset: $output is driven by [[$driver getMaster] getName], not through a buffer from a flop"
    }
}
if {$flop eq ""} {
    error "break reset: no flop within 8 cells of $output"
}

# REMOVE ITS RESET
# D takes the flop's own output, so the flop keeps its unknown start state through any reset.
set data [$flop findITerm D]
set loop [$flop findITerm QN]
if {$loop eq "NULL"} {
    set loop [$flop findITerm Q]
}
$data disconnect
$data connect [$loop getNet]
puts "break reset: D of [$flop getName] ([[$flop getMaster] getName]), which drives $output, now takes its own output"

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
