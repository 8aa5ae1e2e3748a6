set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir

# Hold repair names its buffers hold<N>, port buffering input<N> and output<N>.
set hold_buffer_pattern {^hold[0-9]+$}
set scene ff

foreach path [list $::env(FRE_INPUT) $::env(FRE_SPEF) $::env(FRE_SDC) $::env(FRE_CHAINS)] {
    if {![file exists $path]} {
        error "missing input: $path"
    }
}

# DESIGN, PARASITICS AND CONSTRAINTS
source $flow_dir/corners.tcl
read_db $::env(FRE_INPUT)
foreach corner $corners {
    read_spef -corner $corner $::env(FRE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(FRE_SDC)]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text -> hold_uncertainty]} {
    error "no hold uncertainty in $::env(FRE_SDC)"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Returns a master's area in um2.
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}
}

proc is_hold_buffer {inst} {
    regexp $::hold_buffer_pattern [$inst getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_sram {inst} {
    expr {[[$inst getMaster] getName] eq $::sram_master}
}

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Kind of a path's start from the driving pin, or logic.
proc start_kind {iterm} {
    set inst [$iterm getInst]
    if {[is_sram $inst]} {
        return "SRAM output"
    }
    if {[is_register $inst]} {
        return register
    }
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        return constant
    }
    return logic
}

# Kind of a path's end from the load pin, or logic.
proc end_kind {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_sram $inst]} {
        return "SRAM input"
    }
    if {[is_register $inst]} {
        switch -- $pin {
            SI {return "scan SI"}
            D {return "register D"}
            SE {return "scan enable"}
            default {return "register $pin"}
        }
    }
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        return "clock gate $pin"
    }
    return logic
}

# Kind of a timer pin: port, register, SRAM or other.
proc sta_pin_kind {pin side} {
    if {[get_property $pin is_port]} {
        return [expr {$side eq "start" ? "input port" : "output port"}]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
        return other
    }
    return [expr {$side eq "start" ? [start_kind $iterm] : [end_kind $iterm]}]
}

# Worst hold path through a pin at the fast corner, as {start end slack}.
proc hold_path_through {name} {
    set ends [find_timing_paths -through [get_pins $name] -path_delay min -scene $::scene]
    if {[llength $ends] == 0} {
        return {}
    }
    set path_end [lindex $ends 0]
    return [list [get_property $path_end startpoint] [get_property $path_end endpoint] [$path_end slack]]
}

proc path_class {start end} {
    switch -- "$start|$end" {
        "register|scan SI" {return "scan Q to SI"}
        "register|register D" {return "register to register"}
        "input port|register D" {return "input port to register"}
        "register|SRAM input" {return "register to SRAM input"}
        "input port|SRAM input" {return "input port to SRAM input"}
        "SRAM output|register D" {return "SRAM output to register"}
        "register|output port" {return "register to output port"}
        "input port|output port" {return "input port to output port"}
    }
    return "$start to $end"
}

# HOLD BUFFERS
set hold_buffers [dict create]
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        dict set hold_buffers [$inst getName] $inst
    }
}
if {[dict size $hold_buffers] == 0} {
    error "no instance matches $hold_buffer_pattern"
}

# Chain heads are hold buffers not driven by another hold buffer. Each head's
# tree of hold buffers ends at load pins, which are followed on through other
# buffers and inverters (port buffers among them) to the endpoint.
set rows {}
set scan_fixes [dict create]
set logic_starts 0
set logic_ends 0
set chain_count 0
dict for {name inst} $hold_buffers {
    set input_net [[$inst findITerm A] getNet]
    set driver [net_driver $input_net]
    if {$driver ne "" && [is_hold_buffer [$driver getInst]]} {
        continue
    }
    incr chain_count

    # backward to the startpoint
    set start_pin ""
    set net $input_net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set start_kind "input port"
            set start_pin [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            set start_kind undriven
            break
        }
        if {[is_repeater [$driver getInst]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            continue
        }
        set start_kind [start_kind $driver]
        set start_pin [pin_name $driver]
        break
    }
    set start_through ""
    if {$start_kind eq "logic"} {
        incr logic_starts
        lassign [hold_path_through $name/A] start_sta end_sta
        if {$start_sta eq ""} {
            set start_kind unconstrained
        } else {
            set start_kind [sta_pin_kind $start_sta start]
            set start_pin [get_full_name $start_sta]
            set start_through " (through logic)"
        }
    }

    # forward over the tree
    set members {}
    set ends {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend members $current
        set frontier [list [list [[$current findITerm Y] getNet] 1]]
        while {[llength $frontier]} {
            set frontier [lassign $frontier entry]
            lassign $entry net direct
            foreach bterm [$net getBTerms] {
                lappend ends [list "output port" [$bterm getName]]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {$direct && [is_hold_buffer $load]} {
                    lappend pending $load
                } elseif {[is_repeater $load]} {
                    lappend frontier [list [[$load findITerm Y] getNet] 0]
                } else {
                    set kind [end_kind $iterm]
                    if {$kind eq "logic"} {
                        incr logic_ends
                        lassign [hold_path_through [pin_name $iterm]] start_sta end_sta
                        if {$end_sta eq ""} {
                            set kind unconstrained
                        } else {
                            set kind "[sta_pin_kind $end_sta end] (through logic)"
                            set iterm_name [get_full_name $end_sta]
                            lappend ends [list $kind $iterm_name]
                            continue
                        }
                    }
                    lappend ends [list $kind [pin_name $iterm]]
                }
            }
        }
    }
    set end_kinds [lsort -unique [lmap end $ends {regsub { \(through logic\)} [lindex $end 0] ""}]]
    if {[llength $end_kinds] == 1} {
        set class [path_class $start_kind [lindex $end_kinds 0]]
    } elseif {[llength $end_kinds] == 0} {
        set class "$start_kind to nothing"
    } else {
        set class "$start_kind to mixed ([join $end_kinds {, }])"
    }
    set end_names [join [lmap end $ends {lindex $end 1}] ,]
    foreach member $members {
        set master [$member getMaster]
        lappend rows [join [list [$member getName] [$master getName] [format %.4f [master_area $master]] \
            $name [llength $members] $class "$start_kind$start_through" $start_pin $end_names] \t]
    }
    if {$class eq "scan Q to SI"} {
        foreach end $ends {
            dict set scan_fixes [lindex $end 1] [list $start_pin [llength $members] \
                [tcl::mathop::+ {*}[lmap member $members {master_area [$member getMaster]}]]]
        }
    }
}
set channel [open $output_dir/hold_buffers.tsv w]
puts $channel [join {buffer master area_um2 chain_head chain_buffers class start_kind start_pin end_pins} \t]
puts $channel [join $rows \n]
close $channel
puts "hold buffers: [dict size $hold_buffers] in $chain_count chains, $logic_starts starts and $logic_ends ends through logic"

# SCAN PAIRS
# Every consecutive pair of every chain, with or without hold buffers. The
# skew is the launch flop's clock arrival minus the capture flop's, each the
# mean of early and late at the fast corner, as the clock tree stage takes it.
proc clock_arrival {name} {
    global arrival_cache
    if {[info exists arrival_cache($name)]} {
        return $arrival_cache($name)
    }
    with_output_to_variable text [list report_arrival -scene $::scene -digits 3 [get_pins $name/CLK]]
    if {![regexp {\((clk|cfg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no clock arrival at $name/CLK"
    }
    set arrival_cache($name) [expr {($early + $late) / 2.0}]
    return $arrival_cache($name)
}

set channel [open $::env(FRE_CHAINS)]
set chain_lines [split [string trim [read $channel]] \n]
close $channel
set chains [dict create]
# Instance names keep their escapes, which a list split would drop.
foreach line $chain_lines {
    if {![regexp {^(\d+)\s+\d+\s+(\S+)$} $line -> chain name]} {
        error "unparsed line in $::env(FRE_CHAINS): $line"
    }
    dict lappend chains $chain $name
}

# Hold figures of a scan pair at the fast corner: skew, the check's skew
# (early launch less late capture, with pessimism removed), slack, QN to SI
# delay and the SI hold time, in ps. A path end's own methods give seconds,
# get_property gives ps.
proc pair_timing {launch capture} {
    set si_name $capture/SI
    set ends [find_timing_paths -to [get_pins $si_name] -path_delay min -scene $::scene]
    if {[llength $ends] == 0} {
        error "no hold check at $si_name"
    }
    set path_end [lindex $ends 0]
    set start_name [get_full_name [get_property $path_end startpoint]]
    set plain_launch [string map {\\ ""} $launch]
    if {$start_name ni [list $plain_launch/QN $plain_launch/CLK]} {
        error "$si_name: hold path starts at $start_name, not at $launch"
    }
    set output_arrival ""
    foreach point [get_property $path_end points] {
        set point_name [get_full_name [get_property $point pin]]
        if {$point_name eq "$plain_launch/QN"} {
            set output_arrival [get_property $point arrival]
        } elseif {$point_name eq [string map {\\ ""} $si_name]} {
            set input_arrival [get_property $point arrival]
        }
    }
    if {$output_arrival eq ""} {
        error "$si_name: no $launch/QN on the hold path"
    }
    lmap value [list [expr {[clock_arrival $launch] - [clock_arrival $capture]}] \
        [expr {[$path_end clk_skew] * 1e12 + $::hold_uncertainty}] [get_property $path_end slack] \
        [expr {$input_arrival - $output_arrival}] [expr {[$path_end margin] * 1e12}]] {
        format %.3f $value
    }
}

set pair_rows {}
set matched_fixes 0
dict for {chain names} $chains {
    for {set position 1} {$position < [llength $names]} {incr position} {
        set launch [lindex $names $position-1]
        set capture [lindex $names $position]
        set buffers 0
        set buffer_area 0.0
        if {[dict exists $scan_fixes $capture/SI]} {
            lassign [dict get $scan_fixes $capture/SI] fix_start buffers buffer_area
            if {$fix_start ne "$launch/QN"} {
                error "$capture/SI: hold buffers start at $fix_start, not $launch/QN"
            }
            incr matched_fixes
        }
        set shared_leaf [expr {[[[$block findInst $launch] findITerm CLK] getNet] eq [[[$block findInst $capture] findITerm CLK] getNet]}]
        lappend pair_rows [list $chain $position $launch $capture $buffers [format %.4f $buffer_area] $shared_leaf \
            {*}[pair_timing $launch $capture]]
    }
}
if {$matched_fixes != [dict size $scan_fixes]} {
    error "[dict size $scan_fixes] scan fixes, [expr {[dict size $scan_fixes] - $matched_fixes}] between flops that are not consecutive in the chains"
}

# The same pairs on the placement estimates that the clock tree stage's
# repair saw, so that estimate and extraction can be told apart.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
array unset arrival_cache
set estimate_rows {}
foreach row $pair_rows {
    lassign $row chain position launch capture
    lappend estimate_rows [join [concat $row [pair_timing $launch $capture]] \t]
}

set channel [open $output_dir/scan_pairs.tsv w]
puts $channel [join {chain position launch capture hold_buffers buffer_area_um2 shared_leaf \
    skew_ps check_skew_ps slack_ps qn_to_si_ps hold_time_ps \
    skew_ps_estimate check_skew_ps_estimate slack_ps_estimate qn_to_si_ps_estimate hold_time_ps_estimate} \t]
puts $channel [join $estimate_rows \n]
close $channel
puts "scan pairs: [llength $pair_rows], [dict size $scan_fixes] with hold buffers"

# POLARITY INVERTERS
# Inverters whose input is a flop's QN.
set inverters [dict create]
set flops_with_inverter 0
set flop_count 0
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    incr flop_count
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set found 0
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^INV} [[$load getMaster] getName]]} {
            dict set inverters [$load getName] [master_area [$load getMaster]]
            set found 1
        }
    }
    incr flops_with_inverter $found
}
set inverter_area [tcl::mathop::+ 0.0 {*}[dict values $inverters]]

# PORT REGISTER CLOCKS
# Registers that capture an input port, with the gate above them and the mean
# of the early and late clock arrival at each corner.
proc clock_arrival_mean {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {![regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_.*)$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set port_rows [list [join {register gate clock arrival_ss_ps arrival_ff_ps} \t]]
set port_registers [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
        continue
    }
    set inst [$block findInst [get_full_name [$endpoint instance]]]
    if {$inst eq "NULL" || ![is_register $inst] || [dict exists $port_registers [$inst getName]]} {
        continue
    }
    dict set port_registers [$inst getName] 1
    set pin [get_pins [$inst getName]/CLK]
    lassign [clock_arrival_mean $pin ss] clock arrival_ss
    lassign [clock_arrival_mean $pin ff] clock arrival_ff
    set gate [clock_gate_above [$inst findITerm CLK]]
    lappend port_rows [join [list [$inst getName] [expr {$gate eq "" ? "-" : $gate}] $clock \
        [format %.2f $arrival_ss] [format %.2f $arrival_ff]] \t]
}
set channel [open $output_dir/port_registers.tsv w]
puts $channel [join $port_rows \n]
close $channel
puts "port registers: [dict size $port_registers]"

# SUMMARY
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [master_area $master]}]
}
# LEAKAGE
# Leakage does not depend on activity, so the default activity serves.
set leakage [dict create]
foreach corner $corners {
    with_output_to_variable power_text {report_power -corner $corner -digits 6}
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+" $power_text -> watts]} {
            error "no $group leakage in the power report at $corner"
        }
        dict set leakage ${corner}_[string tolower $group] [expr {1e3 * $watts}]
    }
}

set channel [open $output_dir/layout_figures.txt w]
puts $channel "database $::env(FRE_INPUT)"
puts $channel "parasitics $::env(FRE_SPEF)"
puts $channel "hold_buffer_pattern $hold_buffer_pattern"
puts $channel "hold_uncertainty_ps $hold_uncertainty"
puts $channel "hold_margin_ps $eco_hold_margin"
puts $channel "scene $scene"
puts $channel "logic_cells $cell_count"
puts $channel "logic_cell_area_um2 [format %.3f $cell_area]"
puts $channel "hold_chains $chain_count"
puts $channel "flops $flop_count"
puts $channel "flops_with_polarity_inverter $flops_with_inverter"
puts $channel "polarity_inverters [dict size $inverters]"
puts $channel "polarity_inverter_area_um2 [format %.3f $inverter_area]"
dict for {key milliwatts} $leakage {
    puts $channel "leakage_${key}_mw [format %.5f $milliwatts]"
}
close $channel
puts "polarity inverters: [dict size $inverters] on $flops_with_inverter of $flop_count flops"
