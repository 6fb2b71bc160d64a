# SCAN FLOP SWAP
# ASAP7's SDFHx* has the pins of DFFHQNx* plus SE and SI, so the master can't be swapped in place.
# Each flop is rebuilt under its own name, and SE goes to scan_en.
# Until the chains are stitched, SI reads the flop's own QN, which gives it the load and timing of a chain link.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $plain -> size vt]} {
        continue
    }
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
        error "scan swap: no scan flop for $plain"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$flop findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}

# A flop left plain would break a chain, so none may remain.
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops now SDFH"
