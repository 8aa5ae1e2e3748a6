set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/trial_settings.tcl

# PICTURE
# The layout tool draws no picture, so a second run of this script in the GUI
# build draws one from the routed DEF.
if {[info exists ::env(FRE_IMAGE)]} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $trial_lef
    read_def $::env(FRE_INPUT)
    save_image -resolution 0.25 -display_option {Instances/StdCells/* false} $::env(FRE_IMAGE)
    exit
}

set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports
set results {}

proc record {criterion passed detail} {
    lappend ::results [list $criterion $passed $detail]
    puts "trial: [expr {$passed ? "PASS" : "FAIL"}] $criterion: $detail"
}

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $trial_lef
read_liberty $trial_liberty

# NETLIST
# One top port per signal pin of each copy, named after the copy and the pin.
set master [[ord::get_db] findMaster $trial_master]
set directions [dict create]
set bus_indices [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    dict lappend bus_indices $name $index
}

set ports {}
set instance_lines {}
foreach {instance orientation} $trial_instances {
    set prefix [string map {u_ {}} $instance]
    set connections {}
    dict for {name direction} $directions {
        set indices [lsort -integer [dict get $bus_indices $name]]
        set range ""
        if {[lindex $indices 0] >= 0} {
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend ports "  $direction $range${prefix}_$name"
        lappend connections "    .$name\(${prefix}_$name\)"
    }
    lappend instance_lines "  $trial_master $instance (\n[join $connections ",\n"]\n  );"
}
set netlist $output_dir/$trial_top.v
set channel [open $netlist w]
puts $channel "module $trial_top (\n[join $ports ",\n"]\n);\n[join $instance_lines \n]\nendmodule"
close $channel
read_verilog $netlist
link_design $trial_top

# FLOOR
# Each origin is moved up to the next point of its orientation's grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}
proc snap_up {value pitch offset} {
    return [expr {$offset + $pitch * int(ceil(double($value - $offset) / $pitch))}]
}

set block_width [$master getWidth]
set block_height [$master getHeight]
set grid_x [to_dbu $trial_grid_x]
set grid_y [to_dbu $trial_grid_y]
set origin_y [snap_up [to_dbu $trial_margin_y] $grid_y 0]
set x [to_dbu $trial_margin_x]
set trial_origins [dict create]
foreach {instance orientation} $trial_instances {
    set x [snap_up $x $grid_x [to_dbu [dict get $trial_grid_offset_x $orientation]]]
    dict set trial_origins $instance [dict create x $x y $origin_y orientation $orientation]
    set x [expr {$x + $block_width + [to_dbu $trial_channel]}]
}
set right_edge [expr {$x - [to_dbu $trial_channel]}]
set die_width [snap_up [expr {$right_edge + [to_dbu $trial_margin_x]}] $grid_x 0]
set die_height [expr {2 * $origin_y + $block_height}]

# A test case may move a copy here, to see the grid check fail.
if {[info exists ::env(FRE_TRIAL_CASE)] && $::env(FRE_TRIAL_CASE) ne ""} {
    puts "trial: test case $::env(FRE_TRIAL_CASE)"
    source $::env(FRE_TRIAL_CASE)
}

set core [to_dbu $trial_core_margin]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
    -core_area [list $trial_core_margin $trial_core_margin \
        [expr {double($die_width - $core) / $dbu}] [expr {double($die_height - $core) / $dbu}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "trial: die %.3f x %.3f um" [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

# INSTANCES
# Each origin is kept exactly as given, for the check below to judge. Without
# -exact the command moves a copy onto the tracks itself, though not onto the
# sites.
dict for {instance origin} $trial_origins {
    set location [list [expr {double([dict get $origin x]) / $dbu}] [expr {double([dict get $origin y]) / $dbu}]]
    place_macro -macro_name $instance -location $location -orientation [dict get $origin orientation] -exact
    set box [[$block findInst $instance] getBBox]
    puts [format "trial: %s %s at (%.3f, %.3f)" $instance [dict get $origin orientation] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# TOP STRAPS
# Both nets in turn across the core, at the same offsets in x for M9 and in y
# for M8. The straps of each layer end on the other layer's outer straps.
set strap_width [to_dbu $trial_strap_width]
set strap_pitch [to_dbu $trial_strap_pitch]
proc strap_centers {offset low high} {
    set centers {}
    set center [snap_up [expr {$low + $::strap_width / 2}] $::strap_pitch $offset]
    while {$center + $::strap_width / 2 <= $high} {
        lappend centers $center
        incr center $::strap_pitch
    }
    return $centers
}

set centers [dict create]
foreach {net_name offset} $trial_strap_offsets {
    dict set centers $net_name M9 [strap_centers [to_dbu $offset] $core [expr {$die_width - $core}]]
    dict set centers $net_name M8 [strap_centers [to_dbu $offset] $core [expr {$die_height - $core}]]
}
foreach layer {M8 M9} {
    set all [lsort -integer [concat {*}[lmap net_name [dict keys $centers] {dict get $centers $net_name $layer}]]]
    set ends($layer) [list [expr {[lindex $all 0] - $strap_width / 2}] [expr {[lindex $all end] + $strap_width / 2}]]
}
set straps {}
dict for {net_name layers} $centers {
    foreach center [dict get $layers M9] {
        lappend straps [list $net_name M9 [expr {$center - $strap_width / 2}] [lindex $ends(M8) 0] \
            [expr {$center + $strap_width / 2}] [lindex $ends(M8) 1]]
    }
    foreach center [dict get $layers M8] {
        lappend straps [list $net_name M8 [lindex $ends(M9) 0] [expr {$center - $strap_width / 2}] \
            [lindex $ends(M9) 1] [expr {$center + $strap_width / 2}]]
    }
}
set straps [lsort -integer -index 2 $straps]
puts [format "trial: top grid %d M9 and %d M8 straps, %.3f um pitch per net" \
    [llength [lsearch -all -index 1 $straps M9]] [llength [lsearch -all -index 1 $straps M8]] $trial_strap_pitch]

# Supply pin shapes of each copy in top coordinates, by net and layer.
proc pin_shapes {inst mterm_name} {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set shapes {}
    foreach mpin [[[$inst getMaster] findMTerm $mterm_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set x1 [$geometry xMin]
            set x2 [$geometry xMax]
            if {[$inst getOrient] eq "MY"} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            lappend shapes [list [[$geometry getTechLayer] getName] \
                [expr {[$box xMin] + $x1}] [expr {[$box yMin] + [$geometry yMin]}] \
                [expr {[$box xMin] + $x2}] [expr {[$box yMin] + [$geometry yMax]}]]
        }
    }
    return $shapes
}

# GRID CHECK
# The origins against the grid, then what the grid stands for: every signal
# pin on a top track of its layer across the pin, the block's first row on a
# top row of the same orientation, on the sites, and every M8 and M9 supply
# strap of the block exactly under a top strap of its net.
set faults {}
set strap_keys [dict create]
foreach strap $straps {
    lassign $strap net_name layer x1 y1 x2 y2
    if {$layer eq "M9"} {
        dict set strap_keys $net_name,M9,$x1,$x2 [list $y1 $y2]
    } else {
        dict set strap_keys $net_name,M8,$y1,$y2 [list $x1 $x2]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_starts [dict create]
foreach row [$block getRows] {
    dict set row_starts [lindex [$row getOrigin] 1] [list [lindex [$row getOrigin] 0] [$row getOrient]]
}
set track_sets [dict create]
foreach track_grid [$block getTrackGrids] {
    set layer_name [[$track_grid getTechLayer] getName]
    foreach coordinate [$track_grid getGridX] {
        dict set track_sets $layer_name,x,$coordinate 1
    }
    foreach coordinate [$track_grid getGridY] {
        dict set track_sets $layer_name,y,$coordinate 1
    }
}

set pin_count 0
set off_track 0
set strap_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        lappend faults "$name is $orientation"
        continue
    }
    set offset [to_dbu [dict get $trial_grid_offset_x $orientation]]
    if {([$box xMin] - $offset) % $grid_x != 0 || [$box yMin] % $grid_y != 0} {
        lappend faults [format "%s origin (%.3f, %.3f) off the %s grid" $name \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation]
    }
    set row_y [expr {[$box yMin] + [to_dbu $trial_block_row_origin]}]
    set row_x [expr {[$box xMin] + [to_dbu $trial_block_row_origin]}]
    if {![dict exists $row_starts $row_y] || [lindex [dict get $row_starts $row_y] 1] ne "R0"
        || ($row_x - [lindex [dict get $row_starts $row_y] 0]) % $site_width != 0} {
        lappend faults "$name first row not on a top row of orientation N and on its sites"
    }
    set off_straps 0
    foreach net_name [list $power_net $ground_net] {
        foreach shape [pin_shapes $inst $net_name] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer eq "M9"} {
                set key $net_name,M9,$x1,$x2
                lassign [list $y1 $y2] low high
            } elseif {$layer eq "M8"} {
                set key $net_name,M8,$y1,$y2
                lassign [list $x1 $x2] low high
            } else {
                continue
            }
            incr strap_count
            if {![dict exists $strap_keys $key] || [lindex [dict get $strap_keys $key] 0] > $low
                || [lindex [dict get $strap_keys $key] 1] < $high} {
                incr off_straps
            }
        }
    }
    if {$off_straps} {
        lappend faults "$name has $off_straps supply straps off the top grid"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        incr pin_count
        set pin_box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set key [$layer getName],y,[expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } else {
            set key [$layer getName],x,[expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
        if {![dict exists $track_sets $key]} {
            incr off_track
        }
    }
}
if {$off_track} {
    lappend faults "$off_track of $pin_count signal pins off the tracks"
}
if {[llength $faults]} {
    record "origins on the grid" 0 [join $faults {; }]
} else {
    record "origins on the grid" 1 "[llength [$block getInsts]] copies, $pin_count signal pins on tracks, first rows in step, $strap_count supply straps on the top grid"
}

# ORIENTATION CHECK
# A LEF macro without SYMMETRY may be placed in R0 alone. A mirror about the
# y axis (MY) needs SYMMETRY Y, about the x axis (MX) SYMMETRY X, and R180
# both. Note that no MX origin keeps both the M4 and the M6 pins on the
# kit's tracks.
set symmetry {}
foreach axis {X Y R90} {
    if {[$master getSymmetry$axis]} {
        lappend symmetry $axis
    }
}
set needs {R0 {} MY Y MX X R180 {X Y}}
set refused {}
foreach {instance orientation} $trial_instances {
    foreach axis [dict get $needs $orientation] {
        if {$axis ni $symmetry} {
            lappend refused "$instance $orientation"
            break
        }
    }
}
if {[llength $refused]} {
    record "orientations allowed by the abstract" 0 "SYMMETRY [expr {[llength $symmetry] ? $symmetry : "none"}] in $trial_lef refuses [join $refused {, }]"
} else {
    record "orientations allowed by the abstract" 1 "SYMMETRY $symmetry allows [lsort -unique [dict values $trial_instances]]"
}

cut_rows -halo_width_x $trial_row_halo -halo_width_y $trial_row_halo

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

# TOP GRID
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps {
        lassign $strap strap_net layer x1 y1 x2 y2
        if {$strap_net eq $net_name} {
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
        }
    }

    # The top pin of each net is its strap in the left margin.
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
        lassign $strap strap_net layer x1 y1 x2 y2
        if {$strap_net eq $net_name && $layer eq "M9"} {
            odb::dbBox_create $bpin [$tech findLayer M9] $x1 $y1 $x2 $y2
            break
        }
    }
    $bpin setPlacementStatus FIRM
}

# VIAS
# The grid's vias are made at every crossing of its straps. Those on a copy,
# even in part, are taken out again, because the copy joins its own M8 and M9.
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $trial_via_cut_pitch
pdngen -dont_add_pins

set dropped 0
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin]
                    && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
                    odb::dbSBox_destroy $sbox
                    incr dropped
                    break
                }
            }
        }
    }
}
puts "trial: $dropped grid vias on the copies taken out"

# PINS
set_routing_layers -signal $signal_layer_min-$signal_layer_max
place_pins -hor_layers $trial_pin_layers_horizontal -ver_layers $trial_pin_layers_vertical \
    -corner_avoidance $trial_pin_corner_keepout

# ROUTE
# Either router stops with an error where it cannot finish, on overflow left
# or on a pin that it cannot reach, and the checks below still run.
set routed 0
if {[catch {global_route -congestion_report_file $output_dir/reports/trial_congestion.rpt -verbose} message]} {
    record "global route" 0 $message
} else {
    set signal_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            incr signal_nets
        }
    }
    record "global route" 1 "$signal_nets signal nets, no overflow left"
    set routed 1
}
set drc_report $output_dir/reports/trial_drc.rpt
file delete $drc_report
if {$routed && [catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    set routed 0
    set route_error $message
}

write_db $output_dir/$trial_top.odb
write_def $output_dir/$trial_top.def

# SUPPLY CHECK
# Each supply strap of a copy must lie under a top strap of its own net and
# touch none of the other net, and each net must be one connected grid.
set faults {}
set covered 0
foreach inst [$block getInsts] {
    foreach net_name [list $power_net $ground_net] {
        foreach shape [pin_shapes $inst $net_name] {
            lassign $shape layer x1 y1 x2 y2
            set on_own 0
            foreach other [list $power_net $ground_net] {
                foreach swire [[$block findNet $other] getSWires] {
                    foreach sbox [$swire getWires] {
                        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
                            continue
                        }
                        if {$other eq $net_name && [$sbox xMin] <= $x1 && [$sbox xMax] >= $x2
                            && [$sbox yMin] <= $y1 && [$sbox yMax] >= $y2} {
                            set on_own 1
                        } elseif {$other ne $net_name && [$sbox xMin] < $x2 && [$sbox xMax] > $x1
                            && [$sbox yMin] < $y2 && [$sbox yMax] > $y1} {
                            lappend faults "[$inst getName] $net_name $layer strap touches $other"
                        }
                    }
                }
            }
            if {$on_own} {
                incr covered
            } else {
                lappend faults "[$inst getName] $net_name $layer strap at [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] has no top strap"
            }
        }
    }
}
foreach net_name [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net_name -error_file $output_dir/reports/trial_grid_$net_name.rpt} message]} {
        lappend faults "check_power_grid $net_name: $message"
    }
}
if {[llength $faults]} {
    record "supply" 0 "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
} else {
    record "supply" 1 "$covered supply straps of [llength [$block getInsts]] copies under top straps of their own net, $power_net and $ground_net grids connected"
}

# ROUTER VIOLATIONS
if {[info exists route_error]} {
    record "router violations" 0 "the router stopped: [string range $route_error 0 300]"
} elseif {!$routed} {
    record "router violations" 0 "no detailed route"
} elseif {![file exists $drc_report]} {
    record "router violations" 0 "no violation report from the router"
} else {
    set channel [open $drc_report]
    set report [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type:} $report]
    if {$violations == 0 && [string trim $report] ne ""} {
        record "router violations" 0 "$drc_report is not empty, yet names no violation"
    } else {
        record "router violations" [expr {$violations == 0}] "$violations in $drc_report"
    }
}

# PIN CHECK
# A net passes when its wire touches both of its pins on their layers and the
# shapes between them form one piece. A via stands for a shape on each of its
# two layers, joined from the start.
proc touches {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
proc find_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}

set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set reached 0
set unreached {}
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set terminals {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        lappend terminals [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend terminals [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set shapes {}
    set links {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength]}]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend links [expr {[llength $terminals] + [llength $shapes]}]
                lappend shapes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }

    set items [concat $terminals $shapes]
    set parents {}
    for {set i 0} {$i < [llength $items]} {incr i} {
        lappend parents $i
    }
    foreach i $links {
        lset parents [expr {$i + 1}] $i
    }
    for {set i 0} {$i < [llength $items]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
            if {[touches [lindex $items $i] [lindex $items $j]]} {
                lset parents [find_root $parents $j] [find_root $parents $i]
            }
        }
    }
    set joined [expr {[llength $shapes] > 0 && [llength $terminals] == 2}]
    set root [find_root $parents 0]
    for {set i 1} {$i < [llength $terminals]} {incr i} {
        if {[find_root $parents $i] != $root} {
            set joined 0
        }
    }
    foreach iterm [$net getITerms] {
        if {$joined} {
            incr reached
        } else {
            lappend unreached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unreached]} {
    record "block pins reached" 0 "[llength $unreached] of [expr {$reached + [llength $unreached]}] not wired to their top pins: [join [lrange $unreached 0 9] { }]"
} else {
    record "block pins reached" 1 "$reached instance pins wired to their top pins"
}
puts [format "trial: signal wire length %.0f um" [expr {double($wire_length) / $dbu}]]

# RESULT
set failed [llength [lsearch -all -index 1 $results 0]]
puts "trial: [expr {$failed ? "FAIL" : "PASS"}] ([expr {[llength $results] - $failed}] of [llength $results] criteria met)"
if {$failed} {
    exit 1
}
