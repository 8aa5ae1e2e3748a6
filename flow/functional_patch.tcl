set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports
set change_report $output_dir/reports/patch_changes.rpt
set drc_report $output_dir/reports/patch_drc.rpt
file delete $change_report $drc_report

# DESIGN
read_db $::env(FRE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FRE_PATCH)
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment

proc log_change {text} {
    puts $text
    set channel [open $::change_report a]
    puts $channel $text
    close $channel
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The logic reads an input port after the port's input buffer.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [output_net [[lindex $loads 0] getInst] Y]
    }
    error "port $name has no single input buffer"
}

# Clock port of a leaf net, through buffers and inverters only; empty behind a clock gate.
proc ungated_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

set cells_start [dict create]
foreach inst [$block getInsts] {
    dict set cells_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# FILL
# The finish places fill again around the new cells.
set fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
log_change "filler cells removed: $fillers"

# NEW REGISTERS
# The scan twin of the synthesized flop, as the scan swap gives every other register.
set new_cells {}
set new_registers {}
foreach entry $patch_registers {
    lassign $entry source instance master d_net clock added
    if {!$added} {
        continue
    }
    if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master -> flop vt] || ![dict exists $scan_flop_map $flop]} {
        error "$instance: no scan twin for $master"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
    set inst [odb::dbInst_create $block $scan_master $instance]
    output_net $inst QN
    lappend new_cells $inst
    lappend new_registers [list $inst $clock]
}

# CONES
proc patch_net {connection} {
    lassign $connection kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
        port {
            return [port_net $name]
        }
        register {
            return [output_net [find_inst $name] $pin]
        }
        default {
            error "connection of kind $kind is not handled"
        }
    }
}

foreach cell $patch_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name ($master)"
    }
    foreach connection $connections {
        lassign $connection pin target
        [$inst findITerm $pin] connect [patch_net $target]
    }
    lappend new_cells $inst
}

# REGISTER INPUTS
set old_nets {}
foreach entry $patch_registers {
    lassign $entry source instance master d_net clock added
    set inst [find_inst $instance]
    set iterm [$inst findITerm D]
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [list [$iterm getNet] $source]
        $iterm disconnect
    }
    $iterm connect [patch_net $d_net]
    if {$added} {
        log_change "added register $instance ([[$inst getMaster] getName]), clock $clock"
    } else {
        log_change "changed register $instance: D now from the patched cone"
    }
}

# DEAD LOGIC
# Gates, buffers and inverters that drive nothing once the old inputs are cut.
set removed_cells {}
set shortened_nets {}
proc drop_unloaded {net source} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "FIRM"} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend ::removed_cells [list [$inst getName] [$master getName] $source]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        lappend ::shortened_nets [$input getName]
        drop_unloaded $input $source
    }
}
set old_net_names {}
foreach entry $old_nets {
    lassign $entry net source
    lappend old_net_names [$net getName]
    drop_unloaded $net $source
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the placed cells and new cells that it
# joins, a few passes over the cone.
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set position [dict create]
proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend result [$other getInst]
            }
        }
    }
    return $result
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            set other_name [$other getName]
            if {[dict exists $new_names $other_name]} {
                if {![dict exists $position $other_name]} {
                    continue
                }
                lassign [dict get $position $other_name] x y
            } else {
                lassign [center $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        error "[$inst getName] joins no placed cell"
    }
    lassign [dict get $position [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
}

# CLOCKS AND SCAN CHAINS
# A new register takes the leaf clock net of the nearest chain register of
# its domain that no clock gate drives, and follows it in its chain, so the
# buffers of the chain link after it serve the new register's link.
set chains {}
set channel [open $::env(FRE_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line chain index name
    lappend chains [list $chain [string map {\\[ [ \\] ]} $name]]
}
close $channel

set scan_successors {}
set chain_members [dict create]
foreach entry $chains {
    lassign $entry chain name
    dict lappend chain_members $chain $name
}

proc chain_successor {chain name} {
    set members [dict get $::chain_members $chain]
    set index [lsearch -exact $members $name]
    if {$index < 0 || $index == [llength $members] - 1} {
        return ""
    }
    lindex $members [expr {$index + 1}]
}

# The input pin on a register's scan output net through which its chain reaches the next scan input.
proc chain_link {from to} {
    set net [[[find_inst $to] findITerm SI] getNet]
    set pin [[find_inst $to] findITerm SI]
    set from_net [[[find_inst $from] findITerm QN] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $from_net} {
            return $pin
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
        }
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
    }
    error "no chain link from $from to $to"
}

foreach entry $new_registers {
    lassign $entry inst clock
    lassign [dict get $position [$inst getName]] x y
    set best ""
    set best_distance 1e30
    foreach chain_entry $chains {
        lassign $chain_entry chain name
        if {[string match *stage1_reg* $name]} {
            continue
        }
        set successor [chain_successor $chain $name]
        if {$successor eq ""} {
            continue
        }
        set candidate [find_inst $name]
        set clock_net [[$candidate findITerm CLK] getNet]
        if {[ungated_clock_port $clock_net] ne $clock} {
            continue
        }
        if {[dict exists $new_names $name]} {
            lassign [dict get $position $name] cx cy
        } else {
            lassign [center $candidate] cx cy
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $chain $name $successor]
        }
    }
    if {$best eq ""} {
        error "no chain register on an ungated $clock leaf for [$inst getName]"
    }
    lassign $best chain previous successor
    lappend scan_successors $successor
    set previous_inst [find_inst $previous]
    set link [chain_link $previous $successor]
    [$inst findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$previous_inst findITerm SE] getNet]
    [$inst findITerm SI] connect [[$previous_inst findITerm QN] getNet]
    $link disconnect
    $link connect [[$inst findITerm QN] getNet]
    set members [dict get $chain_members $chain]
    set index [lsearch -exact $members $previous]
    dict set chain_members $chain [linsert $members [expr {$index + 1}] [$inst getName]]
    set chains {}
    dict for {chain_id names} $chain_members {
        foreach name $names {
            lappend chains [list $chain_id $name]
        }
    }
    log_change [format "scan: %s joins chain %s after %s (%.1f um away) and ahead of %s, clock net %s" \
        [$inst getName] $chain $previous [expr {$best_distance / 1000.0}] $successor \
        [[[$previous_inst findITerm CLK] getNet] getName]]
}

set channel [open $output_dir/scan_chains.txt w]
dict for {chain names} $chain_members {
    set index 0
    foreach name $names {
        puts $channel "$chain $index [string map {[ \\[ ] \\]} $name]"
        incr index
    }
}
close $channel

global_connect

# LEGALIZATION
# Every cell of the release is locked, so only the new cells move.
set status [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    if {![dict exists $new_names $name]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $new_names $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $status $name]
    }
}
check_placement -verbose

set moved 0
dict for {name cell} $cells_start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lrange $cell 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved > 0} {
    error "$moved cells of the release moved in legalization"
}

# ROUTING
# Every net that gained or lost a pin is routed again.
set touched_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [$iterm getNet]
        }
    }
}
foreach name [concat $old_net_names $shortened_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend touched_nets $net
    }
}
set touched_nets [lsort -unique $touched_nets]

global_route -start_incremental
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $output_dir/reports/patch_congestion.rpt

# HELD CLOCK WIRES
# The router moves wires of untouched nets to make way, the clock trees' too.
# Each clock net above the leaves is held as a special net, with its shapes as
# special wires, while the router runs, and then gets its own wire back. The
# leaf nets may give way to the new cells' pins.
set held_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]]
        || [lsearch -exact $touched_nets $net] >= 0 || [$net getWire] eq "NULL"} {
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
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    dict set held_wires [$net getName] $wire
}
log_change "clock nets above the leaves held while routing: [dict size $held_wires]"

detailed_route -output_drc $drc_report -verbose 1

dict for {name wire} $held_wires {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
log_change "router violations: $violations"
if {$violations > 0} {
    error "the patch's detailed route left $violations violations, see $drc_report"
}

# REPORT
proc masters_of {names} {
    set counts [dict create]
    foreach name $names {
        dict incr counts [[[find_inst $name] getMaster] getName]
    }
    set text {}
    dict for {master count} $counts {
        lappend text "$count $master"
    }
    join $text ", "
}
log_change "cells added: [llength $new_cells]"
log_change "  new registers: [llength $new_registers] (scan flops of the new RTL registers)"
foreach group $patch_groups {
    lassign $group source reason names
    if {[llength $names] > 0} {
        log_change "  cone of $source ($reason): [llength $names] cells: [masters_of $names]"
    }
}
log_change "cells removed: [llength $removed_cells] (logic that drove only the old register inputs)"
foreach cell [lsort -index 0 $removed_cells] {
    log_change "  removed [lindex $cell 0] ([lindex $cell 1]), old cone of [lindex $cell 2]"
}
set changed_registers {}
foreach entry $patch_registers {
    lassign $entry source instance master d_net clock added
    if {!$added} {
        lappend changed_registers $instance
    }
}
log_change "cells changed: [expr {[llength $changed_registers] + [llength $scan_successors]}]"
foreach instance $changed_registers {
    log_change "  $instance: D from its new cone (next state changed)"
}
foreach instance $scan_successors {
    log_change "  $instance: SI from the new flop ahead of it in its chain"
}
log_change "nets routed again: [llength $touched_nets]"

write_db $output_dir/fre_patch.odb
write_def $output_dir/fre_patch.def
