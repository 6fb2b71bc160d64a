# INPUTS
# Both corners of the flow's report, so that the repair below can see hold at FF.
define_corners slow fast
foreach lib $::env(LIBERTY) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
source $::env(FASTROUTE_TCL)

# A0 TIMING
# The same estimate as after the change, so that the two can be compared.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "eco: A0 timing"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix u_write_arbiter
set touched [dict create]

# NETLIST READING
# Both netlists come from synthesis: one cell a statement, pins by name, no assigns inside the arbiter.
proc module_text {path module} {
    set file [open $path r]
    set text [read $file]
    close $file
    if {![regexp -indices "\nmodule\\s+$module\\s*\\(" $text where]} {
        error "eco: no module $module in $path"
    }
    set start [lindex $where 0]
    set end [string first "\nendmodule" $text $start]
    return [string range $text $start $end]
}

# An escaped name loses its backslash and trailing space, and its brackets are escaped as the database
# keeps them. A plain name, a bus bit among them, stays as it is.
proc database_name {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    return $name
}

proc read_cells {text} {
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            continue
        }
        if {$master in {module input output inout wire assign}} {
            continue
        }
        set pins [dict create]
        foreach {-> pin net} [regexp -all -inline {\.(\\\S+\s|\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
            dict set pins [database_name $pin] $net
        }
        lappend cells [list $master [database_name $name] $pins]
    }
    return $cells
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_physical {inst} {
    set master [$inst getMaster]
    return [expr {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nets behind a net through buffers and inverters, with the sink pins that are neither. A buffer that
# drives a port, such as a chain's scan_out buffer, counts as a sink. Repair can leave a chain link on a
# functional inverter pair.
proc chain_tree {net} {
    set nets [list $net]
    set sinks {}
    set buffers {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output NULL
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
            }
            if {$output ne "NULL" && ![llength [$output getBTerms]]} {
                if {$output ni $nets} {
                    lappend nets $output
                    lappend buffers $inst
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $nets $sinks $buffers]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![is_physical $inst]} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

# A0 ARBITER BOUNDARY
# The A0 netlist names the merge-level nets on the arbiter's ports. Repair may have merged the gate that
# drives a request into the arbiter's own cells, and such a gate is built again from that netlist.
set a0_text [module_text $::env(A0_NETLIST) sce_merge]
if {![regexp {sce_merge_write_arbiter\s+u_write_arbiter\s*\((.*?)\);} $a0_text -> ports]} {
    error "eco: the A0 netlist has no u_write_arbiter"
}
if {![regexp {\.request\s*\(\s*\{([^\}]*)\}\s*\)} $ports -> bits]} {
    error "eco: the A0 arbiter's request port is not one concatenation"
}
set request_names [lreverse [lmap bit [split $bits ","] {database_name $bit}]]
if {[llength $request_names] != 32} {
    error "eco: [llength $request_names] request bits in the A0 netlist"
}
set grant_names [dict create]
if {[regexp {\.grant\s*\(\s*\{([^\}]*)\}\s*\)} $ports -> bits]} {
    set bit 0
    foreach name [lreverse [split $bits ","]] {
        dict set grant_names $bit [database_name $name]
        incr bit
    }
} else {
    foreach {-> bit net} [regexp -all -inline {\.\\grant\[(\d+)\]\s*\(\s*([^()]*?)\s*\)} $ports] {
        dict set grant_names $bit [database_name $net]
    }
}

# Slice 0's grants equal its requests under A0. Where the arbiter's ports were not kept whole, synthesis
# left only slices 1 to 3 on the grant port and fed the request to slice 0's compactor as its grant.
set all_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend all_bits $bit
}
set bits [lsort -integer [dict keys $grant_names]]
if {$bits ne $all_bits && $bits ne [lrange $all_bits 8 end]} {
    error "eco: the A0 arbiter drives grant bits $bits, neither 8 to 31 nor all"
}
set a0_statements [split $a0_text ";"]

set arbiter {}
foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
        lappend arbiter $inst
    }
}
set sum_x 0
set sum_y 0
foreach inst $arbiter {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set home [list [expr {$sum_x / [llength $arbiter]}] [expr {$sum_y / [llength $arbiter]}]]
puts "eco: A0 arbiter has [llength $arbiter] cells around [expr {[lindex $home 0] / double($dbu)}] [expr {[lindex $home 1] / double($dbu)}] um"

# A net of the A0 netlist as the database holds it. A port net is followed back through its output
# buffer, so that no new load lands on the port.
proc signal_net {name depth} {
    global block db a0_statements rebuilt
    set net [$block findNet $name]
    if {$net ne "NULL" && [driver $net] ne "NULL"} {
        while {[llength [$net getBTerms]] && [is_buffer [[driver $net] getInst]]} {
            set net [[[[driver $net] getInst] findITerm A] getNet]
        }
        return $net
    }
    if {$depth == 0} {
        error "eco: $name is gone from the database and is too far from a kept net to build again"
    }
    set statements {}
    foreach statement $a0_statements {
        if {[string first "($name)" [string map {" " ""} $statement]] >= 0} {
            lappend statements $statement
        }
    }
    foreach cell [read_cells [join $statements ";"]] {
        lassign $cell master cell_name pins
        set new_master [$db findMaster $master]
        set output ""
        dict for {pin pin_net} $pins {
            if {[database_name $pin_net] eq $name && [[$new_master findMTerm $pin] getIoType] eq "OUTPUT"} {
                set output $pin
            }
        }
        if {$output eq ""} {
            continue
        }
        set inst [odb::dbInst_create $block $new_master eco_b0_[string trimleft $cell_name _]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        [$inst findITerm $output] connect $net
        touch $net
        dict for {pin pin_net} $pins {
            if {$pin ne $output} {
                set source [signal_net [database_name $pin_net] [expr {$depth - 1}]]
                [$inst findITerm $pin] connect $source
                touch $source
            }
        }
        lappend rebuilt $inst
        puts "eco: rebuilt $name from [$inst getName] ($master)"
        return $net
    }
    error "eco: no driver of $name in the A0 netlist"
}

global_route -start_incremental

set rebuilt {}
set request_nets {}
foreach name $request_names {
    lappend request_nets [signal_net $name 2]
}
# A slice 0 grant that repair merged with its request, by taking out the arbiter's buffer, is handled as if
# the port had lost it.
set grant_nets [dict create]
dict for {bit name} $grant_names {
    set net [$block findNet $name]
    set arbiter_net [expr {$net ne "NULL" && [driver $net] ne "NULL" && [string match $prefix/* [[[driver $net] getInst] getName]]}]
    if {$bit < 8 && !$arbiter_net} {
        continue
    }
    if {!$arbiter_net} {
        error "eco: grant\[$bit\] ($name) is not driven by the A0 arbiter"
    }
    dict set grant_nets $bit $net
}

# REMOVE THE A0 ARBITER
# Only the arbiter's own cells go. A0 cells outside it that fed nothing else are kept in place, and the
# B0 arbiter takes them where they carry a request or its inverse.
set removed_cells {}
set candidates {}
foreach inst $arbiter {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch $net
            set source [driver $net]
            if {$source ne "NULL" && ![string match $prefix/* [[$source getInst] getName]]} {
                lappend candidates [[$source getInst] getName]
            }
        }
    }
}

# Repair may have handed an inner net of the arbiter to loads outside it, such as a request or a grant
# through an inverter that it placed under the arbiter's name. Each such net must lead back through
# buffers and inverters to a request or a grant, and its loads then read what stands for that signal in
# B0, inverted where the path was. Under A0 a slice 0 request is also that slice's grant.
set port_index [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    dict set port_index [[lindex $request_nets $bit] getName] [list request $bit]
}
dict for {bit net} $grant_nets {
    dict set port_index [$net getName] [list grant $bit]
}

proc port_of {net} {
    global port_index
    set inverted 0
    while {![dict exists $port_index [$net getName]]} {
        set source [driver $net]
        if {$source eq "NULL" || ![regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName] -> kind]} {
            return {}
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    return [list {*}[dict get $port_index [$net getName]] $inverted]
}

proc request_of {net} {
    set source [port_of $net]
    if {![llength $source] || [lindex $source 0] ne "request"} {
        return {}
    }
    return [lrange $source 1 2]
}

set grant_net_names [lmap net [dict values $grant_nets] {$net getName}]
set inner_loads {}
foreach inst $arbiter {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getName] in $grant_net_names} {
            continue
        }
        set outside {}
        foreach load [$net getITerms] {
            if {![string match $prefix/* [[$load getInst] getName]]} {
                lappend outside $load
            }
        }
        if {![llength $outside]} {
            continue
        }
        set source [port_of $net]
        if {![llength $source]} {
            error "eco: [$net getName] inside the A0 arbiter has [llength $outside] loads outside it and is no request or grant"
        }
        foreach load $outside {
            lappend inner_loads [list $load {*}$source]
        }
    }
}
puts "eco: [llength $inner_loads] loads outside the A0 arbiter read its inner nets"

foreach inst $arbiter {
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
}

# A cell is idle when every load that it drives belongs to an idle cell. The request gates feed the B0
# arbiter, so they never are.
proc idle_cells {candidates kept} {
    global block
    set idle [dict create]
    while {[llength $candidates]} {
        set name [lindex $candidates 0]
        set candidates [lrange $candidates 1 end]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $name in $kept || [dict exists $idle $name] || [is_physical $inst]
                || [[$inst getMaster] isSequential]
                || [[$inst getMaster] isBlock]} {
            continue
        }
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getBTerms]]} {
                    set used 1
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $idle [[$load getInst] getName]]} {
                        set used 1
                    }
                }
            } else {
                lappend inputs $net
            }
        }
        if {$used} {
            continue
        }
        dict set idle $name 1
        foreach net $inputs {
            set source [driver $net]
            if {$source ne "NULL"} {
                lappend candidates [[$source getInst] getName]
            }
        }
    }
    return $idle
}
set kept [lmap net $request_nets {[[driver $net] getInst] getName}]
set idle [idle_cells $candidates $kept]

# The grant nets stay even when the old arbiter was all that they held, since the B0 arbiter drives them.
set port_nets [dict create]
foreach net [concat [dict values $grant_nets] $request_nets] {
    dict set port_nets [$net getName] 1
}

proc drop_empty_nets {} {
    global block touched port_nets
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $port_nets $name] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            dict unset touched $name
        }
    }
}
drop_empty_nets

# SLICE 0 GRANTS
# Where the A0 port has a slice 0 grant, the B0 arbiter drives its net. Otherwise the compactor of slice 0
# reads the request itself as its grant, and every load of that request that is left now reads a new
# grant net.
set slice_grants {}
for {set bank 0} {$bank < 8} {incr bank} {
    set request [lindex $request_nets $bank]
    set sinks {}
    if {[dict exists $grant_nets $bank]} {
        set grant [dict get $grant_nets $bank]
    } else {
        set grant [odb::dbNet_create $block $prefix/slice0_grant_$bank]
        foreach iterm [$request getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $idle [[$iterm getInst] getName]]} {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $grant
    }
    touch $request
    lappend slice_grants $grant
    touch $grant
    puts "eco: slice 0 bank $bank, [llength $sinks] loads of the request moved to the B0 grant"
}

# INNER LOADS
# Each load outside the old arbiter that read one of its inner nets.
proc standing_net {kind bit} {
    global slice_grants grant_nets request_nets
    if {$kind eq "grant" && $bit >= 8} {
        return [dict get $grant_nets $bit]
    }
    if {$bit < 8} {
        return [lindex $slice_grants $bit]
    }
    return [lindex $request_nets $bit]
}

set inverses [dict create]
foreach entry $inner_loads {
    lassign $entry load kind bit inverted
    set target [standing_net $kind $bit]
    if {$inverted} {
        set name [$target getName]
        if {![dict exists $inverses $name]} {
            set index [dict size $inverses]
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] $prefix/eco_inverter_$index]
            set inverse [odb::dbNet_create $block $prefix/eco_inverse_$index]
            [$inverter findITerm A] connect $target
            [$inverter findITerm Y] connect $inverse
            lappend rebuilt $inverter
            touch $inverse
            dict set inverses $name $inverse
        }
        set target [dict get $inverses $name]
    }
    $load disconnect
    $load connect $target
    touch $target
}
puts "eco: [llength $inner_loads] loads of inner nets moved, [dict size $inverses] inverters added for them"
drop_empty_nets

# Idle A0 cells that carry one request, plain or inverted, can stand in for B0 cells.
set plain_requests [dict create]
set inverted_requests [dict create]
foreach name [dict keys $idle] {
    set output [output_net [$block findInst $name]]
    if {$output eq "NULL"} {
        continue
    }
    set source [request_of $output]
    if {![llength $source]} {
        continue
    }
    lassign $source bit inverted
    if {$inverted} {
        dict lappend inverted_requests $bit $output
    } else {
        dict lappend plain_requests $bit $output
    }
}

# B0 ARBITER
# Cells and nets of the module synthesized alone, under the instance's name. The flops become scan flops
# as in the scan swap, and their clock, enable, reset and chain are joined once they are placed.
set b0_cells [read_cells [module_text $::env(ARBITER_NETLIST) sce_merge_write_arbiter]]
set added {}
set flops {}
set reset_pins {}
set clock_pins {}

# An inverter of a request whose inverse an idle A0 cell already carries is not built, and its output net
# is that cell's.
set aliases [dict create]
set skipped [dict create]
set reused 0
foreach cell $b0_cells {
    lassign $cell master name pins
    if {![string match INV* $master] || ![regexp {^request\[(\d+)\]$} [dict get $pins A] -> bit]
            || ![dict exists $inverted_requests $bit] || ![llength [dict get $inverted_requests $bit]]} {
        continue
    }
    set nets [dict get $inverted_requests $bit]
    dict set aliases $prefix/[database_name [dict get $pins Y]] [lindex $nets 0]
    dict set inverted_requests $bit [lrange $nets 1 end]
    dict set skipped $name 1
    incr reused
}

foreach cell $b0_cells {
    lassign $cell master name pins
    if {[dict exists $skipped $name]} {
        continue
    }
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
        set master SDFHx${size}_ASAP7_75t_$vt
    }
    set new_master [$db findMaster $master]
    if {$new_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $new_master $prefix/$name]
    if {$inst eq "NULL"} {
        error "eco: $prefix/$name already exists"
    }
    lappend added $inst
    if {[string match SDFH* $master]} {
        lappend flops $inst
    }
    dict for {pin expression} $pins {
        set iterm [$inst findITerm $pin]
        if {[regexp {^request\[(\d+)\]$} $expression -> bit]} {
            set net [lindex $request_nets $bit]
            if {[dict exists $plain_requests $bit]} {
                set net [lindex [dict get $plain_requests $bit] 0]
                incr reused [expr {[llength [$net getITerms]] == 1}]
            }
        } elseif {[regexp {^grant\[(\d+)\]$} $expression -> bit]} {
            set net [expr {$bit < 8 ? [lindex $slice_grants $bit] : [dict get $grant_nets $bit]}]
        } elseif {$expression eq "clk"} {
            lappend clock_pins $iterm
            continue
        } elseif {$expression eq "rst_n"} {
            lappend reset_pins $iterm
            continue
        } elseif {[regexp {^(_\d+_|\\\S+\s?|[A-Za-z_]\w*)$} $expression]} {
            set net_name $prefix/[database_name $expression]
            if {[dict exists $aliases $net_name]} {
                set net [dict get $aliases $net_name]
            } else {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $net_name]
                }
            }
        } else {
            error "eco: $name pin $pin reads '$expression', which the script does not take"
        }
        $iterm connect $net
        touch $net
    }
}
foreach net [lsort -unique [concat [dict values $grant_nets] $slice_grants]] {
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    if {$drivers != 1} {
        error "eco: [$net getName] has $drivers drivers"
    }
}
puts "eco: B0 arbiter has [llength $added] new cells, [llength $flops] of them flops, and $reused idle A0 cells"
set left 0
foreach name [dict keys $idle] {
    set output [output_net [$block findInst $name]]
    set loads {}
    if {$output ne "NULL"} {
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
    }
    incr left [expr {![llength $loads]}]
}
puts "eco: [dict size $idle] A0 cells fed only the old arbiter, $left of them are left without a load"

# PLACEMENT
# Only the cells given move. Every other cell is locked while the legalizer runs, and fill is taken out of
# the windows that the moving cells may take. Fill goes back after routing.
set fill_masters [dict create]
set fill_removed 0

proc clear_fill {windows} {
    global block fill_masters fill_removed dbu
    set bucket [expr {5 * $dbu}]
    set fill [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            set box [$inst getBBox]
            dict lappend fill "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
        }
    }
    foreach window $windows {
        lassign $window x_low y_low x_high y_high
        for {set x [expr {$x_low / $bucket - 1}]} {$x <= $x_high / $bucket} {incr x} {
            for {set y [expr {$y_low / $bucket - 1}]} {$y <= $y_high / $bucket} {incr y} {
                if {![dict exists $fill $x,$y]} {
                    continue
                }
                set left {}
                foreach inst [dict get $fill $x,$y] {
                    set box [$inst getBBox]
                    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
                        dict set fill_masters [[$inst getMaster] getName] 1
                        odb::dbInst_destroy $inst
                        incr fill_removed
                    } else {
                        lappend left $inst
                    }
                }
                dict set fill $x,$y $left
            }
        }
    }
}

proc place_only {movable} {
    global block
    set moving [dict create]
    foreach inst $movable {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $movable {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Each new cell starts at the mean of the pins that it shares nets with, weighted by 1 / (pins - 1), and
# the means are taken again until they settle. The A0 arbiter lies in two groups some 35 um apart, by the
# request and grant logic of slices 0 and 1 and that of slices 2 and 3, so its centre lies between them,
# where there is no room: 130 cells legalized there took every track and left 1,773 routing violations.
set movable [concat $added $rebuilt]
set targets [dict create]
set fixed_pull [dict create]
set moving_pull [dict create]
foreach inst $movable {
    dict set targets $inst $home
}
foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] < 2} {
            continue
        }
        set share [expr {1.0 / ([llength $pins] - 1)}]
        foreach pin $pins {
            set other [$pin getInst]
            if {$other eq $inst} {
                continue
            }
            if {[dict exists $targets $other]} {
                lappend others $other $share
            } else {
                lassign [center $other] x y
                set sum_x [expr {$sum_x + $share * $x}]
                set sum_y [expr {$sum_y + $share * $y}]
                set weight [expr {$weight + $share}]
            }
        }
    }
    dict set fixed_pull $inst [list $sum_x $sum_y $weight]
    dict set moving_pull $inst $others
}
for {set round 0} {$round < 200} {incr round} {
    foreach inst $movable {
        lassign [dict get $fixed_pull $inst] sum_x sum_y weight
        foreach {other share} [dict get $moving_pull $inst] {
            lassign [dict get $targets $other] x y
            set sum_x [expr {$sum_x + $share * $x}]
            set sum_y [expr {$sum_y + $share * $y}]
            set weight [expr {$weight + $share}]
        }
        if {$weight > 0} {
            dict set targets $inst [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
        }
    }
}

# Fill is taken out around every target, and a site of padding on each side of a new cell keeps its pins
# apart from its neighbours' on the lowest layers.
set margin [expr {3 * $dbu}]
set windows {}
foreach inst $movable {
    lassign [dict get $targets $inst] x y
    set master [$inst getMaster]
    set left [expr {$x - [$master getWidth] / 2}]
    set bottom [expr {$y - [$master getHeight] / 2}]
    $inst setLocation $left $bottom
    lappend windows [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
        [expr {$left + [$master getWidth] + $margin}] [expr {$bottom + [$master getHeight] + $margin}]]
}
clear_fill $windows
set_placement_padding -instances $movable -left 1 -right 1
place_only $movable
set displacement 0
foreach inst $movable {
    lassign [dict get $targets $inst] x y
    set displacement [expr {max($displacement, [distance [center $inst] [list $x $y]])}]
}
puts "eco: [llength $movable] new cells placed, at most [expr {$displacement / double($dbu)}] um from their targets"

# The nearest net of a set, by the pins already on it.
proc nearest_net {nets point} {
    set best NULL
    set best_distance inf
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set gap [distance [center [$iterm getInst]] $point]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    return $best
}

# CLOCK LEAVES
# A leaf is a clock net driven by a tree buffer that clocks scan flops. Each new flop joins the nearest.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}
foreach iterm $clock_pins {
    set leaf [nearest_net $leaves [center [$iterm getInst]]]
    $iterm connect $leaf
    touch $leaf
    puts "eco: [[$iterm getInst] getName] clocked by leaf [$leaf getName] ([llength [$leaf getITerms]] pins)"
}

# RESET AND SCAN ENABLE
# The nearest net of the port's tree that has the port's polarity. Inverters count, buffers pass.
proc same_polarity_nets {port} {
    global block
    set root [[$block findBTerm $port] getNet]
    set queue [list [list $root 0]]
    set found {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net inverted
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
            }
        }
    }
    return $found
}

set reset_nets [same_polarity_nets rst_n]
foreach iterm $reset_pins {
    set net [nearest_net $reset_nets [center [$iterm getInst]]]
    $iterm connect $net
    touch $net
}
set enable_nets [same_polarity_nets scan_en]
foreach flop $flops {
    set net [nearest_net $enable_nets [center $flop]]
    [$flop findITerm SE] connect $net
    touch $net
}

# SCAN CHAINS
# Each new flop goes into the chain of the nearest scan flop, right after it. The pin that took that flop's
# output, the next flop's SI or the chain's scan_out buffer, takes the new flop's output instead.
proc chain_next {flop} {
    lassign [chain_tree [[$flop findITerm QN] getNet]] nets sinks buffers
    set next {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "eco: [$flop getName] leads to [llength $next] chain pins"
    }
    return [lindex $next 0]
}

proc chain_of {flop} {
    for {set step 0} {$step < 100000} {incr step} {
        set next [chain_next $flop]
        set inst [$next getInst]
        if {[regexp {^scan_out_buffer_(\d+)$} [$inst getName] -> chain]} {
            return $chain
        }
        set flop $inst
    }
    error "eco: the chain after [$flop getName] does not end"
}

set record [dict create]
set file [open $::env(CHAINS) r]
foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp {^chain (\d+) flops (\d+) inversions (\d+) first (\S+) last (\S+)$} $line -> chain count inversions first last]} {
        error "eco: unreadable chain record line: $line"
    }
    dict set record $chain [list $count $inversions $first $last]
}
close $file

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $flops} {
        lappend scan_flops $inst
    }
}
foreach flop $flops {
    set point [center $flop]
    set best NULL
    set best_distance inf
    foreach other $scan_flops {
        set gap [distance [center $other] $point]
        if {$gap < $best_distance} {
            set best $other
            set best_distance $gap
        }
    }
    set next [chain_next $best]
    set link [$next getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block scan_link_[$flop getName]]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $link
    $next disconnect
    $next connect $output
    touch $link
    touch $output

    set chain [chain_of $flop]
    lassign [dict get $record $chain] count inversions first last
    if {$last eq [$best getName]} {
        set last [$flop getName]
    }
    dict set record $chain [list [expr {$count + 1}] [expr {$inversions + 1}] $first $last]
    lappend scan_flops $flop
    puts "eco: [$flop getName] joins chain $chain after [$best getName]"
}

set file [open $::env(CHAINS_OUT) w]
foreach chain [lsort -integer [dict keys $record]] {
    lassign [dict get $record $chain] count inversions first last
    puts $file "chain $chain flops $count inversions $inversions first $first last $last"
}
close $file

# Loads left on a net without a driver mean that the old arbiter fed something that the script missed.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] && [driver $net] eq "NULL"} {
        error "eco: [$net getName] has [llength [$net getITerms]] loads and no driver"
    }
}

# ROUTING
# The touched nets lose their wires and are routed again. Every other wire stays and may only give way.
proc clear_wires {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}
set cleared [clear_wires [dict keys $touched]]
puts "eco: wires taken off $cleared nets around the new arbiter"
global_route -end_incremental

# TIMING REPAIR
# First the new cells and their nets, with every A0 cell locked and untouched, since the repair's own
# legalization otherwise shifts A0 cells to make room for its buffers. Then A0 cells may only change
# threshold voltage, which keeps their outline and pins. That step runs a few cells at a time, because
# a whole pass swapped about 3,600 cells and took the wires off 7,500 nets. Neither step changes the
# clock tree, and no logic is rebuilt.
estimate_parasitics -global_routing
puts "eco: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1

global_route -start_incremental
set frozen_cells {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend frozen_cells $inst
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_remap
foreach inst $frozen_cells {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
repair_timing -setup -sequence vt_swap -few_cells

set movable {}
set windows {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [is_physical $inst]} {
        continue
    }
    lappend movable $inst
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            touch [$iterm getNet]
        }
    }
}
clear_fill $windows
place_only $movable
clear_wires [dict keys $touched]
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The incremental router also takes the wires off every net whose cells changed threshold voltage.
proc unwired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}
set rerouted [unwired_nets]
puts "eco: $rerouted nets to route again"

set route_layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route -output_drc $::env(REPORTS)/eco_b0_route_drc.rpt {*}$route_layers -verbose 1

# ROUTED TIMING
# The global-route estimate above read setup 20 to 30 ps worse than the extracted wires, and not on the
# same paths, so the last threshold swaps are chosen on the extracted wires. A threshold swap keeps the
# pins, but the repair can also resize a cell to keep hold where a swap took it, so the swaps run in an
# incremental session and the nets that lose their wires in it are routed again.
proc read_extraction {} {
    set spef $::env(REPORTS)/eco_b0.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
}
read_extraction
puts "eco: routed"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_MARGIN)
global_route -end_incremental
set unwired [unwired_nets]
puts "eco: $unwired nets to route again after the threshold swaps"
if {$unwired > 0} {
    detailed_route -output_drc $::env(REPORTS)/eco_b0_route_drc.rpt {*}$route_layers -verbose 1
    incr rerouted $unwired
}
read_extraction
puts "eco: routed, after threshold swaps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# FILL
filler_placement -prefix ECO_FILL_ [dict keys $fill_masters]
global_connect
check_placement -verbose

# ROUTING CHECK
detailed_route -check_only -output_drc $::env(REPORTS)/eco_b0_drc.rpt {*}$route_layers
set file [open $::env(REPORTS)/eco_b0_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

# DISTURBANCE
set added_cells {}
set moved_cells {}
set resized_cells {}
set final_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
        continue
    }
    set name [$inst getName]
    dict set final_cells $name 1
    if {![dict exists $start_cells $name]} {
        lappend added_cells $name
        continue
    }
    lassign [dict get $start_cells $name] location master
    if {[$inst getLocation] ne $location} {
        lappend moved_cells "$name from $location to [$inst getLocation]"
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized_cells $name
    }
}
set gone [lmap name [dict keys $start_cells] {expr {[dict exists $final_cells $name] ? [continue] : $name}}]
set report [open $::env(REPORTS)/eco_b0.txt w]
puts $report "cells added [llength $added_cells]"
puts $report "cells moved [llength $moved_cells]"
puts $report "cells resized [llength $resized_cells]"
puts $report "cells removed [llength $gone]"
puts $report "fill removed $fill_removed"
puts $report "nets routed again $rerouted"
puts $report "routing violations $violations"
foreach {kind names} [list added $added_cells moved $moved_cells removed $gone] {
    foreach name $names {
        puts $report "$kind $name"
    }
}
close $report
puts "eco: [llength $added_cells] cells added, [llength $moved_cells] moved, [llength $resized_cells] resized, [llength $gone] removed, $fill_removed fill cells replaced"
puts "eco: $violations routing violations"

set limit $::env(CELL_LIMIT)
if {[llength $added_cells] + [llength $moved_cells] > $limit} {
    error "eco: [expr {[llength $added_cells] + [llength $moved_cells]}] cells added or moved, over the limit of $limit"
}
write_db $::env(OUT_ODB)
