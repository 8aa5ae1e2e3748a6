# CLOCK INSERTION DELAY
# The node balances its clock tree to the block's mean insertion delay at its
# registers. A block that replaces another in the node keeps that delay: a
# chain of buffers goes between each clock port and its tree's root, one at a
# time, while it brings the larger of the two corners' distances from the
# targets down. The buffers stand beside the port and their nets are clock
# nets.
set insertion_report $output_dir/reports/cts_insertion.rpt
set insertion_lines {}
set_propagated_clock [all_clocks]

proc insertion_gap {clock targets} {
    estimate_parasitics -placement
    set gap 0.0
    set arrivals {}
    foreach corner $::corners {
        set arrival [mean_clock_arrival $clock $corner]
        lappend arrivals $corner [format %.1f $arrival]
        set gap [expr {max($gap, abs($arrival - [dict get $targets $corner]))}]
    }
    return [list $gap $arrivals]
}

# Puts a buffer of the given cell after the clock port and returns it.
proc insertion_buffer {port cell location clock} {
    set net [$port getNet]
    set buffer [$::block findInst [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -location $location -buffer_name ${clock}_insertion -net_name ${clock}_insertion]]]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            [$iterm getNet] setSigType CLOCK
        }
    }
    return $buffer
}

# Takes a buffer out again and joins its loads to its input net.
proc remove_insertion_buffer {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
}

# Each step tries every listed cell and keeps the one that leaves the
# smallest gap, and the chain ends when none makes it smaller.
foreach {clock targets} $clock_insertion_targets {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        error "no clock port $clock"
    }
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                      [expr {[$port_box yMax] / $dbu + $clock_insertion_offset}]]
    lassign [insertion_gap $clock $targets] gap arrivals
    lappend insertion_lines [format "%-8s target %s, tree %s, gap %.1f ps" $clock $targets $arrivals $gap]
    set chain {}
    while {[llength $chain] < $clock_insertion_max_buffers} {
        set best {}
        foreach cell $clock_insertion_buffers {
            set buffer [insertion_buffer $port $cell $location $clock]
            lassign [insertion_gap $clock $targets] trial_gap trial_arrivals
            remove_insertion_buffer $buffer
            if {$trial_gap < $gap && ([llength $best] == 0 || $trial_gap < [lindex $best 1])} {
                set best [list $cell $trial_gap $trial_arrivals]
            }
        }
        if {[llength $best] == 0} {
            break
        }
        lassign $best cell gap arrivals
        insertion_buffer $port $cell $location $clock
        lappend chain $cell
    }
    lassign [insertion_gap $clock $targets] gap arrivals
    lappend insertion_lines [format "%-8s chain {%s}, tree %s, gap %.1f ps" $clock $chain $arrivals $gap]
}
puts [join $insertion_lines \n]
set channel [open $insertion_report w]
puts $channel [join $insertion_lines \n]
close $channel
