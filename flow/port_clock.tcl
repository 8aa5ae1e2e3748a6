# PORT REGISTER CLOCKS
# Input-port budgets count from the clock's mean arrival, so a port register
# clocked later than the mean needs hold delay on its port path. The gated
# skid-entry registers came out of the tree builder up to 8 ps late at FF.
# Each gate above input-port registers is moved to the tree net and size
# that bring its registers' mean arrival nearest the clock's mean, at the
# worse corner, within the slew limit and only for a gain above the
# tolerance.
set port_clock_report $output_dir/reports/cts_port_clocks.rpt

# Mean of the early and late arrival of a rising edge at a pin, in ps.
proc port_clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc port_clock_mean {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [port_clock_arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Clock pins of the edge-triggered registers of a clock, macros and clock
# gates aside: the registers whose mean arrival the port budgets count from.
proc port_clock_sinks {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match ICG* $cell] || $cell eq $::sram_master} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# The nearest clock gate above a register's clock pin, or an empty string.
proc port_clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match $::port_clock_gate_pattern [[$driver getMaster] getName]]} {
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

# The larger of the two corners' distances from the registers' mean arrival
# to the target, in ps.
proc port_clock_gap {register_pins target} {
    set gap 0.0
    foreach corner $::corners {
        set arrival [port_clock_mean $register_pins $corner]
        set gap [expr {max($gap, abs($arrival - [dict get $target $corner]))}]
    }
    return $gap
}

# Takes out a clock buffer whose output drives nothing, and then its driver
# in turn if that is left without a load.
proc port_clock_prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [net_driver $net]
        if {$loads > 0 || $driver eq ""
            || [[$driver getMaster] getName] ni [concat $::clock_buffers $::clock_root_buffer]} {
            return
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::port_clock_pruned
        set net $input_net
    }
}
set port_clock_pruned 0

# Registers that capture an input port, by the clock gate above them.
set port_clock_start [clock seconds]
set port_gates [dict create]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {![regexp $port_clock_skip_ports [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
foreach path [find_timing_paths -from $data_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
        continue
    }
    set inst [$block findInst [get_full_name [$endpoint instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        continue
    }
    set gate [port_clock_gate $clock_iterm]
    if {$gate ne ""} {
        dict set port_gates [$gate getName] [$inst getName] 1
    }
}
puts "port clocks: [dict size $port_gates] gates above input-port registers ([expr {[clock seconds] - $port_clock_start}] s)"

# Candidate nets for each clock: every net of the tree above any of its port
# gates, so that a gate may join the branch of another.
set clock_candidates [dict create]
set gate_clock [dict create]
foreach gate_name [lsort [dict keys $port_gates]] {
    set tree [tree_nets [[$block findInst $gate_name] findITerm CLK]]
    if {[llength $tree] < 2} {
        error "$gate_name: no clock tree above the gate"
    }
    set clock [[lindex [[lindex $tree end] getBTerms] 0] getName]
    if {$clock ni $port_clock_clocks} {
        dict unset port_gates $gate_name
        continue
    }
    dict set gate_clock $gate_name $clock
    foreach net [lrange $tree 0 end-1] {
        dict set clock_candidates $clock [$net getName] 1
    }
}

# Each candidate is judged by the arrival at the gate's output: the gate's
# load does not change, so its registers move with it. The registers' own
# mean is measured before and after.
set clock_sinks [dict create]
set report_lines [list [format "%-56s %4s %-7s %7s %7s %7s %7s %7s %7s  %-6s %s" gate regs clock     "mean ss" "mean ff" "was ss" "was ff" "now ss" "now ff" cell net]]
foreach gate_name [lsort [dict keys $port_gates]] {
    set gate [$block findInst $gate_name]
    set clock_iterm [$gate findITerm CLK]
    set output_pin [get_pins $gate_name/GCLK]
    set registers [dict keys [dict get $port_gates $gate_name]]
    set register_pins [lmap name $registers {get_pins $name/CLK}]
    set clock [dict get $gate_clock $gate_name]
    if {![dict exists $clock_sinks $clock]} {
        set sinks [port_clock_sinks $clock]
        foreach corner $corners {
            dict set clock_sinks $clock $corner [port_clock_mean $sinks $corner]
        }
    }
    set target [dict get $clock_sinks $clock]

    set was [dict create]
    set output_was [dict create]
    foreach corner $corners {
        dict set was $corner [port_clock_mean $register_pins $corner]
        dict set output_was $corner [port_clock_arrival $output_pin $corner]
    }
    set original_master [[$gate getMaster] getName]
    set original_net [$clock_iterm getNet]
    set best [list $original_master $original_net]
    set best_gap [port_clock_gap $register_pins $target]

    foreach master_name $port_clock_gate_cells {
        $gate swapMaster [[ord::get_db] findMaster $master_name]
        foreach net_name [dict keys [dict get $clock_candidates $clock]] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                continue
            }
            $clock_iterm connect $net
            estimate_parasitics -placement
            if {[get_property [get_pins $gate_name/CLK] slew_max] > $sram_clock_slew_limit
                || [get_property $output_pin slew_max] > $sram_clock_slew_limit} {
                continue
            }
            set gap 0.0
            foreach corner $corners {
                set moved [expr {[port_clock_arrival $output_pin $corner] - [dict get $output_was $corner]}]
                set gap [expr {max($gap, abs([dict get $was $corner] + $moved - [dict get $target $corner]))}]
            }
            if {$gap < $best_gap - $port_clock_tolerance} {
                set best [list $master_name $net]
                set best_gap $gap
            }
        }
    }
    lassign $best master_name net
    $gate swapMaster [[ord::get_db] findMaster $master_name]
    $clock_iterm connect $net
    if {$net ne $original_net} {
        port_clock_prune $original_net
    }
    estimate_parasitics -placement
    set now [lmap corner $corners {port_clock_mean $register_pins $corner}]
    lappend report_lines [format "%-56s %4d %-7s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %-6s %s" $gate_name \
        [llength $registers] $clock [dict get $target ss] [dict get $target ff] [dict get $was ss] [dict get $was ff] \
        {*}$now [string map {_ASAP7_75t_R ""} $master_name] [$net getName]]
}

lappend report_lines "clock buffers taken out, left without a load: $port_clock_pruned ([expr {[clock seconds] - $port_clock_start}] s)"
puts [join $report_lines \n]
set channel [open $port_clock_report w]
puts $channel [join $report_lines \n]
close $channel
