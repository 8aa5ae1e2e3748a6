# A metal-only change on a routed release with spare cells. The change is a delta of its netlist, resolved
# beforehand on the release's netlist (FRE_DELTA, Tcl from scripts/eco_query.py): each cell of the delta takes
# the free spare of its kind nearest to the pins that it joins, the spare's inputs leave its tie net for the
# delta's nets, flops get a leaf clock and a place in a scan chain, and the changed nets are routed again while
# every other net is held and every cell stays where it is. No cell is added, removed, moved or resized, and no
# fill cell changes: the stage fails if one does.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/spare_settings.tcl

set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports
set change_report $output_dir/reports/metal_changes.rpt
set drc_report $output_dir/reports/metal_drc.rpt
file delete $change_report $drc_report

source $::env(FRE_DELTA)
set metal_route_calls 4

# DESIGN
read_db $::env(FRE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment

proc log_change {text} {
    puts $text
    set channel [open $::change_report a]
    puts $channel $text
    close $channel
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# Every cell as it stands: name, cell, place and orientation.
proc cell_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $table
}
set cells_start [cell_table]

# Nets with a driver and no load, where no port takes them.
proc undriven_loads {} {
    set names {}
    foreach net [$::block getNets] {
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers > 0 && $loads == 0 && [llength [$net getBTerms]] == 0} {
            lappend names [$net getName]
        }
    }
    return $names
}
set dangling_start [undriven_loads]

# SPARES
# A spare is free when no output has a net and every input is on its group's tie net.
set spare_kinds [dict create]
foreach {kind master count} $spare_group {
    dict set spare_kinds $kind $master
}

proc spare_kind {inst} {
    if {![regexp "^${::spare_prefix}(.*)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> group kind]} {
        return ""
    }
    return $kind
}

proc spare_group_of {inst} {
    regexp "^${::spare_prefix}(.*)_\[a-z0-9\]+_\[0-9\]+\$" [$inst getName] -> group
    return $group
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [spare_kind $inst] ne $::spare_tie_kind} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match "${::spare_prefix}*_tie" [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Spares that an earlier attempt could not route to, with every other net held, are passed over (FRE_AVOID).
set avoid_file $output_dir/avoid.txt
set avoid {}
if {[file exists $avoid_file]} {
    set channel [open $avoid_file]
    set avoid [split [string trim [read $channel]] \n]
    close $channel
}
set free_spares [dict create]
set passed_over {}
foreach inst [$block getInsts] {
    set kind [spare_kind $inst]
    if {$kind ne "" && [spare_free $inst]} {
        if {[lsearch -exact $avoid [$inst getName]] >= 0} {
            lappend passed_over [$inst getName]
            continue
        }
        dict lappend free_spares $kind $inst
    }
}
set free_start [dict create]
dict for {kind insts} $free_spares {
    dict set free_start $kind [llength $insts]
}

# THE DELTA
set cells {}
set cell_kind [dict create]
set cell_pins [dict create]
set connects {}
set clocks [dict create]
set scans {}
foreach entry $eco_delta {
    set type [lindex $entry 0]
    set name [lindex $entry 1]
    switch $type {
        cell {
            set kind [lindex $entry 2]
            if {![dict exists $spare_kinds $kind]} {
                error "delta cell $name: no spare kind $kind"
            }
            lappend cells $name
            dict set cell_kind $name $kind
            set pins {}
            foreach item [lrange $entry 3 end] {
                lassign [split $item =] pin net
                lappend pins $pin $net
            }
            dict set cell_pins $name $pins
        }
        connect {
            lappend connects [list $name {*}[lrange $entry 2 end]]
        }
        clock {
            dict set clocks $name [lindex $entry 2]
        }
        scan {
            lappend scans [list $name [lindex $entry 3]]
        }
        default {
            error "unknown delta entry $type"
        }
    }
}

# A net of the delta: an existing net that the query resolved, or a new net.
proc delta_net {name} {
    if {[dict exists $::eco_nets $name]} {
        set net [$::block findNet [dict get $::eco_nets $name]]
        if {$net eq "NULL"} {
            error "no net [dict get $::eco_nets $name] for $name"
        }
        return $net
    }
    if {![string match eco*_* $name]} {
        error "net $name is neither resolved nor new"
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Places that a delta cell joins: the cells that drive or take the existing nets on its pins, the chosen
# spares on its new nets, and the pins that the delta moves onto those nets.
proc anchors {name} {
    set points {}
    foreach {pin net_name} [dict get $::cell_pins $name] {
        if {[dict exists $::eco_nets $net_name]} {
            set net [delta_net $net_name]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [center [$iterm getInst]]
                }
            }
        } else {
            dict for {other pins} $::cell_pins {
                if {$other ne $name && [dict exists $::chosen $other]} {
                    foreach {other_pin other_net} $pins {
                        if {$other_net eq $net_name} {
                            lappend points [center [dict get $::chosen $other]]
                        }
                    }
                }
            }
            foreach connect $::connects {
                lassign $connect _ target net
                if {$net eq $net_name} {
                    lappend points [center [find_inst [lindex [split $target /] 0]]]
                }
            }
        }
    }
    return $points
}

proc distance_to {inst points} {
    lassign [center $inst] x y
    set sum 0
    foreach point $points {
        lassign $point px py
        set sum [expr {$sum + abs($x - $px) + abs($y - $py)}]
    }
    return $sum
}

# Each cell in turn takes the free spare of its kind whose centre lies nearest, summed over the places that it
# joins; a cell with no place known yet waits for the others.
set chosen [dict create]
set chosen_distance [dict create]
set clock_reference [dict create]
set scan_place [dict create]
set waiting $cells
while {[llength $waiting] > 0} {
    set progress 0
    foreach name $waiting {
        set points [anchors $name]
        if {[llength $points] == 0} {
            continue
        }
        set kind [dict get $cell_kind $name]
        set best ""
        set best_distance 1e30
        foreach inst [dict get $free_spares $kind] {
            set distance [distance_to $inst $points]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no free spare of kind $kind for $name"
        }
        dict set chosen $name $best
        dict set chosen_distance $name [expr {$best_distance / [llength $points]}]
        dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
        set waiting [lsearch -all -inline -not -exact $waiting $name]
        set progress 1
    }
    if {!$progress} {
        error "delta cells with no place to join: $waiting"
    }
}

# Nets whose pins change, routed again below.
set changed_nets [dict create]
proc changed {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::changed_nets [$net getName] $net
    }
}

global_route -start_incremental

# Spares leave their tie nets and join the delta's nets. A spare that an earlier change left dont_touch is
# released first, since the database refuses to move a pin of a dont_touch cell.
foreach name $cells {
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            changed [$iterm getNet]
            $iterm disconnect
        }
    }
    foreach {pin net_name} [dict get $cell_pins $name] {
        set net [delta_net $net_name]
        [find_iterm $inst $pin] connect $net
        changed $net
    }
}
foreach connect $connects {
    lassign $connect name target net_name
    lassign [split $target /] inst_name pin
    set iterm [find_iterm [find_inst $inst_name] $pin]
    changed [$iterm getNet]
    $iterm disconnect
    set net [delta_net $net_name]
    $iterm connect $net
    changed $net
}

# CLOCKS
# A flop takes the leaf net of the nearest register of its domain whose clock reaches the port through buffers
# and inverters alone.
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getBTerms] ne ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [spare_kind $inst] eq "" && [$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
    }
}
set roots [dict create]
dict for {name domain} $clocks {
    set inst [dict get $chosen $name]
    set best ""
    set best_distance 1e30
    foreach register $registers {
        set distance [distance_to $inst [list [center $register]]]
        if {$distance >= $best_distance} {
            continue
        }
        set net [[$register findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set key [$net getName]
        if {![dict exists $roots $key]} {
            dict set roots $key [ungated_root $net]
        }
        if {[dict get $roots $key] eq $domain} {
            set best $register
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register of domain $domain with an ungated leaf for $name"
    }
    set net [[$best findITerm CLK] getNet]
    [find_iterm $inst CLK] connect $net
    changed $net
    dict set clock_reference $name [list [$best getName] [$net getName] [expr {$best_distance / double($dbu)}]]
}

# SCAN
# The chain list of the release: chain, position, register (as written by the scan stitch, with escapes).
set chains [dict create]
set channel [open $::env(FRE_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line chain position register
    dict lappend chains $chain [string map {\\ {}} $register]
}
close $channel

proc chain_of {register} {
    dict for {chain members} $::chains {
        set index [lsearch -exact $members $register]
        if {$index >= 0} {
            return [list $chain $index]
        }
    }
    error "register $register is on no scan chain"
}

foreach scan $scans {
    lassign $scan name after
    set inst [dict get $chosen $name]
    set predecessor_name [expr {[dict exists $chosen $after] ? [[dict get $chosen $after] getName] : $after}]
    set predecessor [find_inst $predecessor_name]
    lassign [chain_of $predecessor_name] chain index
    set members [dict get $chains $chain]
    set link [[find_iterm $predecessor QN] getNet]
    set enable [[find_iterm $predecessor SE] getNet]
    # The successor's scan input moves from the predecessor's output to the new flop's.
    if {$index + 1 < [llength $members]} {
        set successor [find_inst [lindex $members [expr {$index + 1}]]]
        set successor_si [find_iterm $successor SI]
        if {[$successor_si getNet] ne $link} {
            error "scan input of [$successor getName] is not on [$link getName]"
        }
        $successor_si disconnect
        $successor_si connect [[find_iterm $inst QN] getNet]
    } else {
        error "$predecessor_name ends chain $chain: a new flop does not end a chain"
    }
    [find_iterm $inst SI] connect $link
    [find_iterm $inst SE] connect $enable
    foreach net [list $link $enable [[find_iterm $inst QN] getNet]] {
        changed $net
    }
    dict set chains $chain [linsert $members [expr {$index + 1}] [$inst getName]]
    dict set scan_place $name [list $chain [expr {$index + 1}] $predecessor_name]
}

# Every input of a chosen spare is connected now.
foreach name $cells {
    set inst [dict get $chosen $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "[$inst getName] pin [[$iterm getMTerm] getName] has no net"
        }
    }
}

# The spares left free stay on their tie nets and are kept from later timing repair.
set kept 0
dict for {kind insts} $free_spares {
    foreach inst $insts {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach name $passed_over {
    [$block findInst $name] setDoNotTouch 1
    incr kept
}

# ROUTING
# Each changed net loses its wire; every other net is held as a special net, with its shapes as special wires,
# while the router runs, and then gets its own wire back.
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set held_wires [dict create]
proc hold_wires {} {
    foreach net [$::block getNets] {
        if {[$net getWire] eq "NULL" || [dict exists $::changed_nets [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        dict set ::held_wires [$net getName] $wire
    }
}
proc release_wires {} {
    dict for {name wire} $::held_wires {
        set net [$::block findNet $name]
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    set ::held_wires [dict create]
}

# A call that leaves violations is followed by another, which goes on from its wires.
global_route -end_incremental -congestion_report_file $output_dir/reports/metal_congestion.rpt
hold_wires
for {set call 1} {1} {incr call} {
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    log_change "router violations after call $call: $violations"
    if {$violations == 0 || $call == $metal_route_calls} {
        break
    }
    file copy -force $drc_report $output_dir/reports/metal_drc_$call.rpt
}
release_wires
if {$violations > 0} {
    # The chosen spares that a violation touches are passed over by the next attempt.
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set named {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set x [expr {int(($x1 + $x2) / 2 * $dbu)}]
        set y [expr {int(($y1 + $y2) / 2 * $dbu)}]
        foreach name $cells {
            set box [[dict get $chosen $name] getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend named [[dict get $chosen $name] getName]
            }
        }
    }
    set named [lsort -unique $named]
    if {[llength $named] > 0} {
        set channel [open $avoid_file a]
        foreach name $named {
            puts $channel $name
        }
        close $channel
        log_change "spares passed over by the next attempt: [join $named {, }]"
    }
    error "the change's detailed route left $violations violations after $call calls, see $drc_report"
}

# CHECKS
set unrouted {}
dict for {name net} $changed_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "changed nets with no wire: $unrouted"
}
set cells_end [cell_table]
set differences {}
dict for {name cell} $cells_start {
    if {![dict exists $cells_end $name]} {
        lappend differences "$name removed"
    } elseif {[lrange [dict get $cells_end $name] 0 3] ne [lrange $cell 0 3]} {
        lappend differences "$name: [lrange $cell 0 3] -> [lrange [dict get $cells_end $name] 0 3]"
    }
}
dict for {name cell} $cells_end {
    if {![dict exists $cells_start $name]} {
        lappend differences "$name added"
    }
}
if {[llength $differences] > 0} {
    error "cells added, removed, moved, turned or resized: [lrange $differences 0 9]"
}

# REPORT
log_change "cells added: 0, removed: 0, moved: 0, resized: 0; fill cells unchanged ([dict size $cells_end] cells)"
log_change "spares used: [llength $cells]"
log_change "spares passed over, as the router could not reach them in an earlier attempt: [expr {[llength $passed_over] ? [join $passed_over {, }] : {none}}]"
log_change "cell         kind   spare                      group      at (um)              mean distance to its pins (um)"
foreach name $cells {
    set inst [dict get $chosen $name]
    lassign [center $inst] x y
    log_change [format "%-12s %-6s %-26s %-10s %8s %8s    %7.2f" $name [dict get $cell_kind $name] [$inst getName] \
        [spare_group_of $inst] [um $x] [um $y] [expr {[dict get $chosen_distance $name] / double($dbu)}]]
}
dict for {name reference} $clock_reference {
    lassign $reference register net distance
    log_change [format "clock %-8s %s, the leaf of %s, %.2f um away" $name $net $register $distance]
}
dict for {name place} $scan_place {
    lassign $place chain position predecessor
    log_change "scan $name: chain $chain position $position, after $predecessor"
}
set left {}
dict for {kind insts} $free_spares {
    lappend left "$kind [llength $insts] of [dict get $free_start $kind]"
}
log_change "spares left free, set dont_touch: $kept ([join $left {, }])"
# Gates that drove only pins that the delta moved now drive nothing.
set dangling [lmap name [undriven_loads] {expr {[lsearch -exact $dangling_start $name] >= 0 ? [continue] : $name}}]
log_change "gates left driving nothing: [llength $dangling][expr {[llength $dangling] ? " ([join $dangling {, }])" : ""}]"
log_change "nets routed again: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
    log_change "  $name"
}

# OUTPUTS
set channel [open $output_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach register [dict get $chains $chain] {
        puts $channel "$chain $position [string map {[ \\[ ] \\]} $register]"
        incr position
    }
}
close $channel
write_db $output_dir/fre_metal.odb
write_def $output_dir/fre_metal.def
