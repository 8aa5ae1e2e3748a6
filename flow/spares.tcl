set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl
source $flow_dir/spare_settings.tcl

set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports
set change_report $output_dir/reports/spare_changes.rpt
set drc_report $output_dir/reports/spare_drc.rpt
file delete $change_report $drc_report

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

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set cells_start [dict create]
foreach inst [$block getInsts] {
    dict set cells_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# FILL
# The finish places fill again around the spares.
set fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
log_change "filler cells removed: $fillers"

set standard_cells {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend macro_boxes [$inst getBBox]
    } elseif {[string match CORE* [$master getType]] && [$master getName] ne $tap_cell} {
        lappend standard_cells $inst
    }
}

# TARGETS BY DATA FLOW
set targets {}
foreach {group patterns} $spare_unit_groups {
    set xs {}
    set ys {}
    foreach inst $standard_cells {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [center $inst] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {[llength $xs] == 0} {
        error "no cell matches the patterns of spare group $group: $patterns"
    }
    lappend targets [list $group [median $xs] [median $ys] "median of [llength $xs] cells"]
}

# GRID TARGETS
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $spare_grid_columns}]
set pitch_y [expr {double([$core dy]) / $spare_grid_rows}]
set occupied [dict create]
foreach inst $standard_cells {
    lassign [center $inst] x y
    set column [expr {min($spare_grid_columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
    set row [expr {min($spare_grid_rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
    dict set occupied $column,$row 1
}
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
        if {![dict exists $occupied $column,$row]} {
            log_change "grid square $column,$row holds no standard cell and gets no group"
            continue
        }
        set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
        lappend targets [list g${column}_$row $x $y "centre of grid square $column,$row"]
    }
}
log_change [format "grid: %d columns by %d rows of %.3f x %.3f um" $spare_grid_columns $spare_grid_rows \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# A target on an SRAM or its halo moves to the nearer side of the column, one micron clear of the halo.
set clearance [expr {int(($macro_halo + 1.0) * $dbu)}]
set moved_targets {}
foreach target $targets {
    lassign $target group x y reason
    foreach box $macro_boxes {
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
            && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
            set west [expr {[$box xMin] - $clearance}]
            set east [expr {[$box xMax] + $clearance}]
            set x_new [expr {$x - $west < $east - $x ? $west : $east}]
            set reason [format "%s, moved %.2f um off the SRAM at %.3f, %.3f um" $reason \
                [expr {abs($x_new - $x) / double($dbu)}] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            set x $x_new
        }
    }
    lappend moved_targets [list $group $x $y $reason]
}
set targets $moved_targets
if {[llength $targets] != $spare_groups_planned} {
    error "[llength $targets] spare groups, $spare_groups_planned planned"
}

# GROUPS
set new_cells {}
set group_cells [dict create]
foreach target $targets {
    lassign $target group x y reason
    foreach {kind master_name count} $spare_group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no cell $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set name $spare_prefix${group}_${kind}_$index
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "cannot create $name"
            }
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend new_cells $inst
            dict lappend group_cells $group [list $kind $inst]
        }
    }
}
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
global_connect

# LEGALIZATION
# Every cell of the release is locked, so only the spares move.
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

# TIES
set tie_nets {}
dict for {group cells} $group_cells {
    set tie ""
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind eq $spare_tie_kind} {
            set tie $inst
        }
    }
    set net [odb::dbNet_create $block $spare_prefix${group}_tie]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    set pins 0
    foreach cell $cells {
        lassign $cell kind inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
                $iterm connect $net
                incr pins
            }
        }
    }
    lappend tie_nets $net
    dict set group_pins $group $pins
}

# HELD WIRES
# The router moves wires of untouched nets to make way. Each net of the release
# (or each clock net above the leaves) is held as a special net, with its shapes
# as special wires, while the router runs, and then gets its own wire back.
set tie_names [lmap net $tie_nets {$net getName}]
set held_wires [dict create]

proc hold_wires {} {
    foreach net [$::block getNets] {
        if {[$net getWire] eq "NULL" || [lsearch -exact $::tie_names [$net getName]] >= 0} {
            continue
        }
        if {!$::spare_hold_all_wires
            && ([$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]])} {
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

# Spare cells named by the router's violations: a spare itself, or the spare
# whose tie pin lies nearest to a violation on its tie net.
proc spares_in_violations {report} {
    set cells {}
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set x [expr {int(($x1 + $x2) / 2 * $::dbu)}]
        set y [expr {int(($y1 + $y2) / 2 * $::dbu)}]
        foreach source $sources {
            if {[regexp {^inst:(spare_.*)$} $source -> name]} {
                lappend cells [$::block findInst $name]
            } elseif {[regexp {^net:(spare_.*_tie)$} $source -> name]} {
                set nearest ""
                set best 1e30
                foreach iterm [[$::block findNet $name] getITerms] {
                    set box [[$iterm getInst] getBBox]
                    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax])
                                        + max(0, [$box yMin] - $y, $y - [$box yMax])}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest [$iterm getInst]
                    }
                }
                lappend cells $nearest
            }
        }
    }
    return [lsort -unique $cells]
}

# ROUTING
# A spare that the router cannot reach without moving a wire of the release,
# or whose own metal would touch one, moves to another free site: its site is
# blocked, it is legalized again with every other cell locked, and its tie net
# is routed anew.
set blockages {}
set moved_spares 0
global_route -start_incremental
global_route -end_incremental -congestion_report_file $output_dir/reports/spare_congestion.rpt
for {set attempt 1} {1} {incr attempt} {
    hold_wires
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    release_wires
    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    log_change "router violations after attempt $attempt: $violations"
    if {$violations == 0} {
        break
    }
    set cells [spares_in_violations $drc_report]
    if {$attempt == $spare_route_attempts || [llength $cells] == 0} {
        error "the spares' detailed route left $violations violations, see $drc_report"
    }
    file copy -force $drc_report $output_dir/reports/spare_drc_$attempt.rpt
    log_change "  spares moved: [join [lmap inst $cells {$inst getName}] {, }]"
    incr moved_spares [llength $cells]

    global_route -start_incremental
    foreach inst $cells {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
    set touched {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $output_dir/reports/spare_congestion.rpt
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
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
    error "$moved cells of the release moved"
}
set unrouted 0
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted tie nets have no wire"
}

# REPORT
set kinds [dict create]
set area 0.0
foreach inst $new_cells {
    set master [$inst getMaster]
    dict incr kinds [regsub {^spare_.*_([a-z0-9]+)_[0-9]+$} [$inst getName] {\1}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
log_change "cells added: [llength $new_cells] in [llength $targets] groups, [format %.2f $area] um2"
dict for {kind count} $kinds {
    log_change "  $kind: $count"
}
log_change "group      target (um)          cells' box (um)                        displacement (um)  tie pins  target from"
foreach target $targets {
    lassign $target group x y reason
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    set displacement 0
    foreach cell [dict get $group_cells $group] {
        lassign $cell kind inst
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
        lassign [center $inst] cx cy
        set displacement [expr {max($displacement, abs($cx - $x) + abs($cy - $y))}]
    }
    log_change [format "%-10s %8.3f %8.3f    %8.3f %8.3f %8.3f %8.3f    %6.2f             %3d       %s" $group \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] [expr {$x_max / double($dbu)}] \
        [expr {$y_max / double($dbu)}] [expr {$displacement / double($dbu)}] [dict get $group_pins $group] $reason]
}
log_change "nets routed: [llength $tie_nets] tie nets, no wire of the release moved"
log_change "spares moved off sites that the router could not use: $moved_spares"

write_db $output_dir/fre_spares.odb
write_def $output_dir/fre_spares.def
