set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl
source $::env(FRE_LAYOUT_HOOKS)

set sdc_files $::env(FRE_SDC)
set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports
set timing_report $output_dir/reports/cts_timing.rpt
set clock_report $output_dir/reports/cts_clocks.rpt
file delete $timing_report $clock_report

# DESIGN
source $flow_dir/corners.tcl
read_db $::env(FRE_INPUT)
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# The functional constraints hold scan_en at 0, which would keep its port
# from being buffered. The case is lifted while the buffers go in. Outputs
# are buffered too, since the last flop of a scan chain also drives logic.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $scan_enable_port]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the registers. Their clock pins are taken off the clock before the
# tree is built and hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
        foreach pin $sram_clock_pins {
            [$inst findITerm $pin] disconnect
        }
    }
}

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters
report_cts -out_file $output_dir/reports/cts.rpt
source $flow_dir/scan_order.tcl

# Returns the instance that drives a net, or an empty string.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Returns the register that drives a pin through buffers and inverters.
proc driving_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Returns the clock nets from a pin up to the clock port, nearest first.
# Empty if a clock gate stands between them.
proc tree_nets {iterm} {
    global clock_buffers clock_root_buffer
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        if {[llength [$net getBTerms]] > 0} {
            return $nets
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Returns the mean of the early and late clock arrival at a pin, in ps.
proc clock_arrival {iterm corner} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer beside its clock pins. Its size and the net of the
# register tree that feeds it are chosen to bring the pins closest to the
# lead wanted over the registers that drive the SRAM inputs, taken as the
# mean over the corners. The lead is larger at the slow corner and smaller
# at the fast one.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead_lines [list [format "%-28s %8s %8s %8s %8s %8s  %-20s %s" SRAM "regs ss" "pins ss" "lead ss" \
    "lead ff" "slew ss" buffer net]]
foreach sram $srams {
    set name [$sram getName]
    set clock_pin [$sram findITerm [lindex $sram_clock_pins 0]]

    set registers [dict create]
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set register [driving_register $iterm]
            if {$register ne ""} {
                dict set registers [$register getName] $register
            }
        }
    }
    set register_arrival [dict create]
    foreach corner $corners {
        set arrivals [lmap register [dict values $registers] {clock_arrival [$register findITerm CLK] $corner}]
        dict set register_arrival $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }

    # Every net of the tree above an ungated one of these registers may feed the buffer.
    set candidates [dict create]
    foreach register [dict values $registers] {
        foreach net [tree_nets [$register findITerm CLK]] {
            dict set candidates [$net getName] $net
        }
    }
    if {[dict size $candidates] == 0} {
        error "$name: no ungated register at its inputs"
    }

    set first_master [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]]
    set pin_box [$clock_pin getBBox]
    set offset [expr {round($sram_clock_buffer_offset * $dbu)}]
    if {[$pin_box xCenter] > [[$sram getBBox] xCenter]} {
        set x [expr {[$pin_box xMax] + $offset}]
    } else {
        set x [expr {[$pin_box xMin] - $offset - [$first_master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $first_master "[string map {. _} $name]_clock_buffer"]
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "[string map {. _} $name]_clock"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    foreach pin $sram_clock_pins {
        [$sram findITerm $pin] connect $sram_net
    }

    set sta_pin [get_pins $name/[lindex $sram_clock_pins 0]]
    set best ""
    foreach master_name $sram_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        foreach net [dict values $candidates] {
            [$buffer findITerm A] connect $net
            estimate_parasitics -placement
            if {[get_property $sta_pin slew_max] > $sram_clock_slew_limit} {
                continue
            }
            set leads [lmap corner $corners {
                expr {[dict get $register_arrival $corner] - [clock_arrival $clock_pin $corner]}
            }]
            set gap [expr {abs([tcl::mathop::+ {*}$leads] / [llength $leads] - $sram_clock_lead)}]
            if {$best eq "" || $gap < $best_gap} {
                set best [list $master_name $net]
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} {
        error "$name: no buffer keeps the clock slew under $sram_clock_slew_limit ps"
    }
    lassign $best master_name net
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set leads [lmap corner $corners {
        expr {[dict get $register_arrival $corner] - [clock_arrival $clock_pin $corner]}
    }]
    lappend lead_lines [format "%-28s %8.1f %8.1f %8.1f %8.1f %8.1f  %-20s %s" $name \
        [dict get $register_arrival ss] [clock_arrival $clock_pin ss] {*}$leads \
        [get_property $sta_pin slew_max] $master_name [$net getName]]
}
puts [join $lead_lines \n]
set channel [open $output_dir/reports/cts_sram_clocks.rpt w]
puts $channel [join $lead_lines \n]
close $channel

source $flow_dir/port_clock.tcl

# PORT BUDGETS
# The port delays follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# A speed grade keeps the insertion delay of the release that it replaces.
if {[info exists clock_insertion_targets]} {
    source $flow_dir/clock_insertion.tcl
}
estimate_parasitics -placement
report_corner_timing "after the tree" $timing_report

# REPAIR
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired to the margin with nothing padded beyond it: the ECO
# stage repairs what extraction then shows.
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corner_timing "after repair" $timing_report
foreach corner $corners {
    report_clock_latency -scenes $corner >> $clock_report
    report_clock_skew -scenes $corner >> $clock_report
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 \
        > $output_dir/reports/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 \
        > $output_dir/reports/cts_hold_$corner.rpt
}
report_design_area
report_design_area > $output_dir/reports/cts_area.rpt

write_db $output_dir/fre_cts.odb
write_def $output_dir/fre_cts.def
