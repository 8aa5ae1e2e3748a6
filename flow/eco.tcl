set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl
source $::env(FRE_LAYOUT_HOOKS)

set sdc_files $::env(FRE_SDC)
set input_db $::env(FRE_INPUT)
set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports
set timing_report $output_dir/reports/eco_timing.rpt
set change_report $output_dir/reports/eco_changes.rpt
set drc_report $output_dir/reports/eco_drc.rpt
file delete $timing_report $change_report $drc_report
set output_db $output_dir/fre_eco.odb
set output_spef $output_dir/fre_eco.spef

# DESIGN
source $flow_dir/corners.tcl
read_db $input_db
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment

set block [ord::get_db_block]

# Extracts the design and reads the parasitics at every corner.
proc extract_all {spef} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# Endpoint slacks of each corner under a bound, one line an endpoint, for the
# comparison with sign-off's slack on the same layout.
proc write_endpoint_slacks {tag} {
    foreach corner $::corners {
        foreach {side bound} [list max $::eco_report_bound min $::eco_report_bound] {
            report_checks -path_delay $side -scenes $corner -slack_max $bound -group_path_count 100000 \
                -endpoint_path_count 1 -format end -digits 2 \
                > $::output_dir/reports/${tag}_${side}_${corner}.end
        }
    }
}

# Misses of the repair targets: endpoints under each margin, slew and
# capacitance violations.
proc count_misses {} {
    set misses [dict create]
    set hold 0
    set setup 0
    foreach corner $::corners {
        set hold [expr {$hold + [llength [get_timing_paths_endpoints min $corner $::eco_hold_margin]]}]
        if {$corner eq "ss"} {
            set setup [llength [get_timing_paths_endpoints max $corner $::eco_setup_margin]]
        }
    }
    dict set misses hold $hold
    dict set misses setup $setup
    unset_case_analysis [get_ports $::scan_enable_port]
    dict set misses slew [sta::max_slew_violation_count]
    dict set misses capacitance [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports $::scan_enable_port]
    return $misses
}

# Endpoints whose worst path at a corner has a slack below the margin (ps).
proc get_timing_paths_endpoints {side corner margin} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    return [lsort -unique $endpoints]
}

# Cells by name, with master, origin and orientation.
proc snapshot_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Signal nets by name, with their instance pins.
proc snapshot_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Cells added, removed and resized between two snapshots, by master.
proc cell_changes {before after} {
    set added {}
    set removed {}
    set resized {}
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend added [list $name [lindex $cell 0]]
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
            lappend resized [list $name [lindex [dict get $before $name] 0] [lindex $cell 0]]
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend removed [list $name [lindex $cell 0]]
        }
    }
    return [list $added $removed $resized]
}

proc count_by_master {items column} {
    set counts [dict create]
    foreach item $items {
        dict incr counts [lindex $item $column]
    }
    set lines {}
    foreach master [lsort [dict keys $counts]] {
        lappend lines [format "    %-28s %6d" $master [dict get $counts $master]]
    }
    return $lines
}

proc log_change {text} {
    puts $text
    set channel [open $::change_report a]
    puts $channel $text
    close $channel
}

# Runs one repair command and reports what it changed, by master.
proc repair_step {name command} {
    set before [snapshot_cells $::block]
    uplevel #0 $command
    lassign [cell_changes $before [snapshot_cells $::block]] added removed resized
    log_change [format "%s: %d inserted, %d removed, %d resized" $name \
        [llength $added] [llength $removed] [llength $resized]]
    if {[llength $added] > 0} {
        log_change "  inserted, by cell"
        log_change [join [count_by_master $added 1] \n]
    }
    if {[llength $removed] > 0} {
        log_change "  removed, by cell"
        log_change [join [count_by_master $removed 1] \n]
    }
    if {[llength $resized] > 0} {
        log_change "  resized, by new cell"
        log_change [join [count_by_master $resized 2] \n]
    }
}

proc no_misses {misses} {
    expr {[dict get $misses hold] == 0 && [dict get $misses setup] == 0
          && [dict get $misses slew] == 0 && [dict get $misses capacitance] == 0}
}

proc log_misses {title misses} {
    log_change [format "%s: %d hold endpoints under %.1f ps (both corners), %d setup endpoints under %.1f ps (ss), %d slew, %d capacitance" \
        $title [dict get $misses hold] $::eco_hold_margin [dict get $misses setup] $::eco_setup_margin \
        [dict get $misses slew] [dict get $misses capacitance]]
}

# Removes the wires of the given nets.
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc nets_of_message {message} {
    set nets {}
    foreach token [regexp -all -inline {[^\s'"]+} $message] {
        set token [string trimright $token ".,:;"]
        set net [[ord::get_db_block] findNet $token]
        if {$net ne "NULL"} {
            lappend nets $net
            continue
        }
        if {[regexp {^(.+)/([^/]+)$} $token -> inst_name pin_name]} {
            set inst [[ord::get_db_block] findInst $inst_name]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm $pin_name]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# EXTRACTION OF THE ROUTED DESIGN
extract_all $output_dir/fre_route_extracted.spef
report_corner_timing "routed, extracted" $timing_report
write_endpoint_slacks routed
set misses [count_misses]
log_misses "misses on the routed design" $misses
if {[no_misses $misses]} {
    write_endpoint_slacks eco
    log_change "ECO: nothing misses; the routed database is passed on unchanged"
    file copy -force $input_db $output_db
    file rename -force $output_dir/fre_route_extracted.spef $output_spef
    puts "ECO: unchanged"
    exit 0
}

# A build that may add or resize no cell, such as a metal-only change, only
# times the layout: it fails on a negative slack or a slew or capacitance
# violation, and leaves the misses of the repair margins to sign-off.
if {[info exists ::env(FRE_ECO_TIME_ONLY)] && $::env(FRE_ECO_TIME_ONLY)} {
    set negative 0
    foreach corner $corners {
        incr negative [llength [get_timing_paths_endpoints min $corner 0.0]]
        incr negative [llength [get_timing_paths_endpoints max $corner 0.0]]
    }
    log_change "ECO: time only: $negative endpoints with negative slack"
    if {$negative > 0 || [dict get $misses slew] > 0 || [dict get $misses capacitance] > 0} {
        error "the layout misses timing and this build may not repair it, see $change_report"
    }
    write_endpoint_slacks eco
    log_change "ECO: time only; the routed database is passed on unchanged"
    file copy -force $input_db $output_db
    file rename -force $output_dir/fre_route_extracted.spef $output_spef
    puts "ECO: unchanged"
    exit 0
}

# The sliced registers keep their cells and sites.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
set cells_start [snapshot_cells $block]
set total_rerouted 0

# ROUNDS
# Each round repairs on the extracted parasitics, places and routes the
# change, and extracts again. Hold goes first, and once more last, since the
# setup and slew repairs after it may take hold slack away again. The stage
# stops if endpoints are still under a margin after the last round.
for {set round 1} {1} {incr round} {
    log_change "round $round"
    set cells_before [snapshot_cells $block]
    set nets_before [snapshot_nets $block]

    # REPAIR
    # Cells stay where they are, endpoints that meet the margin get nothing
    # more, setup repair only sizes and buffers and leaves out its last steps,
    # which may change the clock tree.
    global_route -start_incremental
    repair_step "hold repair" {repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options] {*}[eco_repair_options]}
    repair_step "setup repair" {repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap \
        -skip_gate_cloning {*}[eco_repair_options]}
    unset_case_analysis [get_ports $scan_enable_port]
    repair_step "slew and capacitance repair" {repair_design -slew_margin $eco_slew_margin}
    set_case_analysis 0 [get_ports $scan_enable_port]
    repair_step "hold repair after the others" {repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options] \
        {*}[eco_repair_options]}

    # LEGALIZATION
    # Every cell that the repair did not add or resize is locked, so only
    # those move.
    set status [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set status $name [$inst getPlacementStatus]
        if {[dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
    check_placement -verbose

    # NETS TO ROUTE AGAIN
    # A net is routed again when it is new, when its pins changed, or when
    # one of its cells was added, resized or moved.
    set cells_after [snapshot_cells $block]
    set nets_after [snapshot_nets $block]
    set changed_cells [dict create]
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
            dict set changed_cells $name 1
        }
    }
    set touched_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            lappend touched_nets $net
        }
    }
    destroy_wires $touched_nets
    incr total_rerouted [llength $touched_nets]
    log_change "nets routed again: [llength $touched_nets]"
    global_route -end_incremental -congestion_report_file $output_dir/reports/eco_congestion.rpt

    # DETAILED ROUTE
    # Where the router stops on a pin without access, the nets that it names
    # lose their wires and the route is run again.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
            break
        }
        set nets [nets_of_message $message]
        if {$attempt >= $eco_route_attempts || [llength $nets] == 0} {
            error "detailed route of the ECO failed (round $round, attempt $attempt): $message"
        }
        log_change "detailed route stopped (attempt $attempt): $message"
        destroy_wires $nets
        log_change "  wires removed from [llength $nets] named nets, routing again"
        global_route -start_incremental
        global_route -end_incremental
    }
    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    log_change "router violations: $violations"
    if {$violations > 0} {
        error "the ECO's detailed route left $violations violations, see $drc_report"
    }

    # The database is written ahead of extraction, which drops the router's patches.
    write_db $output_db
    write_def $output_dir/fre_eco.def

    # EXTRACTION OF THE REPAIRED DESIGN
    extract_all $output_spef
    report_corner_timing "after round $round of the ECO, extracted" $timing_report
    set misses [count_misses]
    log_misses "left after round $round" $misses
    if {[no_misses $misses]} {
        break
    }
    if {$round >= $eco_rounds} {
        error "endpoints are still under a margin after $round rounds, see $change_report"
    }
}

# REPORTS
write_endpoint_slacks eco
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 \
        > $output_dir/reports/eco_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 \
        > $output_dir/reports/eco_hold_$corner.rpt
}
lassign [cell_changes $cells_start [snapshot_cells $block]] added removed resized
log_change [format "ECO: %d cells inserted, %d removed, %d resized in %d rounds; %d nets routed again" \
    [llength $added] [llength $removed] [llength $resized] $round $total_rerouted]
