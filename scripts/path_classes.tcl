set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

# Worst setup slack of each path class of the plan at the slow corner, on a routed database with its extracted
# parasitics, or on a globally routed one with the router's estimate when FRE_SPEF is empty, under the functional
# constraints (the core period from FRE_CLK_PERIOD where set). Writes a summary table and the worst path of each
# class, and fails if a class matches no path.
set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir

set spef $::env(FRE_SPEF)
foreach path [concat $::env(FRE_INPUT) $spef] {
    if {![file exists $path]} {
        error "missing input: $path"
    }
}

source $flow_dir/corners.tcl
# The parasitics come before the constraints, as at sign-off, since the port budgets' reference register is
# chosen when the constraints are read.
read_db $::env(FRE_INPUT)
if {$spef ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
set ::clock_tree_built 1
foreach sdc $::env(FRE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$spef eq ""} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing
    set spef "global routing estimate"
}

set registers [all_registers -edge_triggered]
set srams [get_cells -filter "ref_name == $sram_master" *]
proc cells_named {pattern} {
    get_cells -quiet $pattern
}

# Each class: name, -from objects, -to objects; the word any leaves that side open (clock gate enables included).
set classes [list \
    [list accumulate $registers [cells_named u_bank*.sum_reg*]] \
    [list sram_read $srams [cells_named u_bank*.rd_data_reg*]] \
    [list steering [cells_named u_admission.*] [cells_named u_bank*.u_queue.*]] \
    [list compactor_pull [cells_named u_bank*] [cells_named u_compactor.*]] \
    [list pkt_ready [get_ports pkt_ready] any] \
    [list pair_inputs [get_ports {pr0_* pr1_*} -filter "direction == input"] any] \
    [list port_outputs $registers [all_outputs]] \
    [list admission $registers [cells_named {u_admission.* u_input0.* u_input1.* u_tracker.*}]] \
    [list sram_inputs $registers $srams] \
    [list clock_gates any [get_pins -filter "direction == input" -of_objects [get_cells -filter "ref_name =~ ICG*" *]]] \
    [list all any any] \
]

set summary [open $output_dir/path_classes.txt w]
set detail [open $output_dir/path_classes_paths.txt w]
set period [expr {[info exists ::env(FRE_CLK_PERIOD)] ? $::env(FRE_CLK_PERIOD) : "888.889"}]
puts $summary "database $::env(FRE_INPUT), parasitics $spef, core period $period ps, setup at ss"
puts $summary [format "%-16s %10s %10s  %s" class "slack ps" "arrival ps" "worst path"]
set failed 0
foreach class $classes {
    lassign $class name from to
    set range {}
    if {$from ne "any"} {
        lappend range -from $from
    }
    if {$to ne "any"} {
        lappend range -to $to
    }
    if {[llength $from] == 0 || [llength $to] == 0} {
        puts $summary [format "%-16s FAIL: no start or end objects" $name]
        set failed 1
        continue
    }
    set ends [find_timing_paths {*}$range -path_delay max -group_path_count 1 -sort_by_slack -corner ss]
    if {[llength $ends] == 0} {
        puts $summary [format "%-16s FAIL: no path" $name]
        set failed 1
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set arrival [get_property $end arrival]
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    puts $summary [format "%-16s %10.1f %10.1f  %s -> %s" $name $slack $arrival $start $stop]
    puts $detail "CLASS $name"
    sta::redirect_string_begin
    report_checks {*}$range -path_delay max -corner ss -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1
    puts $detail [sta::redirect_string_end]
}
close $detail
close $summary
set channel [open $output_dir/path_classes.txt]
puts [read $channel]
close $channel
if {$failed} {
    error "a path class matched nothing"
}
