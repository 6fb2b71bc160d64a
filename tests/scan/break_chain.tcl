read_db $::env(ODB)
set block [ord::get_db_block]

# SWAP TWO LINKS
# The scan inputs of two flops of one chain trade their sources. The chain then skips the flops between
# them, which close on themselves in a loop, so its length and its output stream both change.
set chain $::env(CHAIN)
set previous [[$block findBTerm scan_in\[$chain\]] getNet]
set walk {}
while {[llength $walk] < 40} {
    set next {}
    foreach iterm [$previous getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        error "break chain: chain $chain ends after [llength $walk] flops"
    }
    lappend walk $next
    set previous [[$next findITerm QN] getNet]
}

set early [[lindex $walk 10] findITerm SI]
set late [[lindex $walk 30] findITerm SI]
set early_net [$early getNet]
set late_net [$late getNet]
$early disconnect
$late disconnect
$early connect $late_net
$late connect $early_net
puts "break chain: chain $chain, SI of [[lindex $walk 10] getName] and [[lindex $walk 30] getName] swapped"

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
