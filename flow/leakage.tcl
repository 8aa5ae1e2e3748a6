set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl
source $::env(FRE_LAYOUT_HOOKS)

# LEAKAGE RECOVERY
# On the routed design, with the ECO stage's extraction: cells with setup
# slack to spare are swapped to the twin of a higher threshold voltage
# (SLVT to LVT, LVT to RVT), which has the same footprint and pins, so no
# cell moves and no wire changes. Passes go from large slack to small, and an
# endpoint that a pass takes under the stage's margins, or further under,
# gets the pass's swaps around its path back; so does a pin that a pass takes
# over a slew or capacitance limit. The clock network and the sliced
# registers keep their cells.
set sdc_files $::env(FRE_SDC)
set input_db $::env(FRE_INPUT)
set input_spef $::env(FRE_SPEF)
set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports
set report_file $output_dir/reports/leakage.rpt
file delete $report_file

source $flow_dir/corners.tcl
read_db $input_db
foreach corner $corners {
    read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc log {text} {
    puts $text
    set channel [open $::report_file a]
    puts $channel $text
    close $channel
}

proc flavour_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [$::block getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
            && ![[$inst getMaster] isFiller] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc leakage_mw {corner} {
    with_output_to_variable text {report_power -corner $corner -digits 6}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+} $text -> total]} {
        error "no leakage in report_power at $corner"
    }
    if {![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s+} $text -> macro]} {
        error "no macro leakage in report_power at $corner"
    }
    return [expr {1e3 * ($total - $macro)}]
}

proc endpoints_under {side corner margin} {
    find_timing_paths -path_delay $side -scenes $corner -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1
}

# Endpoints under the margins, each with its worst slack: setup at the slow
# corner, hold at every corner.
proc endpoint_misses {} {
    set misses [dict create]
    set checks [list [list max ss $::leakage_setup_margin]]
    foreach corner $::corners {
        lappend checks [list min $corner $::eco_hold_margin]
    }
    foreach check $checks {
        lassign $check side corner margin
        foreach path [endpoints_under $side $corner $margin] {
            set key "$side [get_full_name [get_property $path endpoint]]"
            set slack [get_property $path slack]
            if {![dict exists $misses $key] || $slack < [lindex [dict get $misses $key] 0]} {
                dict set misses $key [list $slack $path]
            }
        }
    }
    return $misses
}

# Misses that a pass made: endpoints under a margin that were not under it
# before, or are now worse than they were.
proc new_misses {before {names ""}} {
    set found {}
    dict for {key entry} [endpoint_misses] {
        lassign $entry slack path
        if {![dict exists $before $key] || $slack < [lindex [dict get $before $key] 0] - 0.01} {
            lappend found $path
            if {$names ne ""} {
                upvar $names listed
                set was [expr {[dict exists $before $key] ? [format %.2f [lindex [dict get $before $key] 0]] : "met"}]
                lappend listed "$key [format %.2f $slack] (was $was)"
            }
        }
    }
    return $found
}

# Cells that may change flavour: standard logic and flops of a flavour below
# RVT, neither clock gates nor sliced registers. A cell with a pin on a clock
# net stays, since a load's input capacitance moves the clock arrival too,
# except a flop's own clock pin: a flop's swap is taken back with the pass's
# other swaps on the leaf net of a register whose path it makes worse. Flops
# on the leaf net of a port budget's reference register stay, since every
# port delay counts from that register's arrival.
set reference_nets {}
foreach clock [all_clocks] {
    set reference [lindex [at_mean_arrival [get_name $clock]] end]
    if {[string match "-*" $reference] || $reference eq [get_name $clock]} {
        continue
    }
    lappend reference_nets [[$block findITerm [get_full_name $reference]] getNet]
}
set next_flavour [dict create SL L L R]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]
        || [$master isFiller] || [string match ICG* $base] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set keep 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {$iterm eq $clock_pin} {
            if {[lsearch -exact $reference_nets $net] >= 0} {
                set keep 1
            }
        } elseif {[$net getSigType] eq "CLOCK"} {
            set keep 1
        }
    }
    if {!$keep} {
        lappend candidates $inst
    }
}

proc swap {inst flavour} {
    regexp {^(.+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base
    set twin [$::db findMaster ${base}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        return 0
    }
    $inst swapMaster $twin
    return 1
}

proc flavour_of {inst} {
    regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

# Worst setup slack at the slow corner over a cell's pins, in ps.
proc cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set start_counts [flavour_counts]
set start_leakage [dict create]
foreach corner $corners {
    dict set start_leakage $corner [leakage_mw $corner]
}
log "leakage recovery on $input_db"
log "candidates: [llength $candidates] cells (clock network, clock gates and sliced registers aside)"
log "flavours before: RVT [dict get $start_counts R], LVT [dict get $start_counts L], SLVT [dict get $start_counts SL]"
set start_misses [endpoint_misses]
log "endpoints under the margins before: [dict size $start_misses] (setup $leakage_setup_margin ps at ss, hold $eco_hold_margin ps at each corner)"

# Takes back a swap of the pass, if the cell has one.
proc take_back {name} {
    upvar pass pass
    if {![dict exists $pass $name]} {
        return 0
    }
    swap [$::block findInst $name] [dict get $pass $name]
    dict unset pass $name
    return 1
}

# Pins over a slew or capacitance limit, with the scan enable's case lifted
# so that its tree counts, as the ECO stage counts them.
proc electrical_violations {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set_case_analysis 0 [get_ports $::scan_enable_port]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Pins over a limit that were not over it before the pass.
proc new_violations {before} {
    set found {}
    foreach pin [electrical_violations] {
        if {[lsearch -exact -sorted $before $pin] < 0} {
            lappend found $pin
        }
    }
    return $found
}

# Cells that share a signal net with the given cells, repeated reach times.
proc cells_within {cells reach} {
    set found [dict create]
    foreach inst $cells {
        dict set found [$inst getName] $inst
    }
    set edge $cells
    for {set step 0} {$step < $reach} {incr step} {
        set next {}
        foreach inst $edge {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {![dict exists $found [$neighbour getName]]} {
                        dict set found [$neighbour getName] $neighbour
                        lappend next $neighbour
                    }
                }
            }
        }
        set edge $next
    }
    return [dict values $found]
}

log "pins over a slew or capacitance limit before: [llength [electrical_violations]]"

set total_swaps 0
foreach threshold $leakage_slack_steps {
    # The swaps of this pass, cell name to the flavour before it.
    # Cells go from the most slack down, in groups: each group is timed
    # after the swaps of the groups before it, so that a path's slack is not
    # spent twice.
    set pass [dict create]
    set before [endpoint_misses]
    set electrical_before [electrical_violations]
    set ranked {}
    foreach inst $candidates {
        if {[flavour_of $inst] ne "R"} {
            set slack [cell_slack $inst]
            if {$slack >= $threshold} {
                lappend ranked [list $slack $inst]
            }
        }
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    for {set first 0} {$first < [llength $ranked]} {incr first $leakage_group_size} {
        set group {}
        foreach entry [lrange $ranked $first [expr {$first + $leakage_group_size - 1}]] {
            set inst [lindex $entry 1]
            if {[cell_slack $inst] >= $threshold} {
                lappend group $inst
            }
        }
        foreach inst $group {
            set flavour [flavour_of $inst]
            if {[swap $inst [dict get $next_flavour $flavour]]} {
                dict set pass [$inst getName] $flavour
            }
        }
    }
    set swapped [dict size $pass]
    # A swap changes its own delay, the load on its input nets and the slew
    # that it passes on, through the timer's worst slew at each pin even from
    # a side input. Each new miss's path takes back the pass's swaps on the
    # nets of its cells, and the flops on the leaf clock nets of its launch
    # and capture registers. A swap to a weaker twin also raises the slew on
    # its output net, so each pin newly over a slew or capacitance limit takes
    # back the swaps around it. Where that leaves a miss, the reach grows by
    # one net at a time, up to three.
    set reach 1
    for {set round 0} {$round < $leakage_revert_rounds} {incr round} {
        set paths [new_misses $before]
        set pins [new_violations $electrical_before]
        if {[llength $paths] == 0 && [llength $pins] == 0} {
            break
        }
        set taken 0
        foreach path $paths {
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                if {[get_property $end is_port]} {
                    continue
                }
                set clock_pin [[$block findInst [get_full_name [get_property $end instance]]] findITerm CLK]
                if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                    foreach load [[$clock_pin getNet] getITerms] {
                        incr taken [take_back [[$load getInst] getName]]
                    }
                }
            }
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_port]} {
                    lappend cells [$block findInst [get_full_name [get_property $pin instance]]]
                }
            }
            foreach inst [cells_within $cells $reach] {
                incr taken [take_back [$inst getName]]
            }
        }
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            foreach inst [cells_within [list [$iterm getInst]] $reach] {
                incr taken [take_back [$inst getName]]
            }
        }
        if {$taken == 0} {
            if {$reach == 3} {
                break
            }
            incr reach
        }
    }

    set listed {}
    set left [llength [new_misses $before listed]]
    set over [new_violations $electrical_before]
    if {[llength $over] > 0} {
        incr left [llength $over]
        lappend listed {*}[lmap pin [lrange $over 0 4] {string cat "slew or capacitance " $pin}]
    }
    if {$left > 0} {
        log "pass at $threshold ps: $left endpoints or pins still worse than before, so the whole pass is taken back"
        foreach line [lrange $listed 0 9] {
            log "    $line"
        }
        foreach name [dict keys $pass] {
            take_back $name
        }
        if {[llength [new_misses $before]] > 0 || [llength [new_violations $electrical_before]] > 0} {
            error "endpoints or pins are worse than before the pass with every swap of it taken back"
        }
    }
    incr total_swaps [dict size $pass]
    log [format "pass at %5.1f ps of slack: %6d swapped, %5d taken back, %6d kept" $threshold $swapped \
        [expr {$swapped - [dict size $pass]}] [dict size $pass]]
}

set end_counts [flavour_counts]
log "flavours after: RVT [dict get $end_counts R], LVT [dict get $end_counts L], SLVT [dict get $end_counts SL]"
log "pins over a slew or capacitance limit after: [llength [electrical_violations]]"
foreach corner $corners {
    log [format "standard-cell leakage at %s: %.4f -> %.4f mW" $corner [dict get $start_leakage $corner] \
        [leakage_mw $corner]]
}
report_corner_timing "after leakage recovery" $report_file

# Endpoint slacks for the comparison with sign-off, as the ECO stage writes them.
foreach corner $corners {
    foreach side {max min} {
        report_checks -path_delay $side -scenes $corner -slack_max $eco_report_bound -group_path_count 100000 \
            -endpoint_path_count 1 -format end -digits 2 > $output_dir/reports/leakage_${side}_${corner}.end
    }
}
write_db $output_dir/fre_leakage.odb
puts "leakage recovery: $total_swaps cells swapped"
