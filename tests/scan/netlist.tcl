read_db $::env(ODB)
set block [ord::get_db_block]

# Every scan flop of the level must be on one of the chains that its stitch recorded.
set recorded 0
set source [open $::env(RECORD)]
foreach line [split [read $source] \n] {
    if {[regexp {^chain \d+ flops (\d+) } $line -> flops]} {
        incr recorded $flops
    }
}
close $source
set placed 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr placed
    }
}
if {$placed != $recorded} {
    error "scan netlist: $placed scan flops placed, $recorded on the recorded chains"
}

# Taps, fill and decaps carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "scan netlist: [$block getName] with $placed scan flops"
