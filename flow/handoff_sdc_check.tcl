set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set corner $::env(FRE_CORNER)
set output_dir $::env(FRE_OUTPUT)
set sdc_file $::env(FRE_SDC)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
set tolerance 1.0                           ;# ps

set failures 0
proc verdict {criterion passed detail} {
    global corner failures
    puts "$corner check: $criterion: [expr {$passed ? "PASS" : "FAIL"}], $detail"
    if {!$passed} {
        incr failures
    }
}

# PLAIN CONSTRAINTS
set channel [open $sdc_file]
set sdc_lines [split [read $channel] \n]
close $channel
set dependent {}
set delay_count 0
foreach line $sdc_lines {
    if {[regexp {^\s*#} $line]} {
        continue
    }
    if {[regexp {^\s*source\M|reference_pin|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
        lappend dependent [string trim $line]
    } elseif {[regexp {set_(input|output)_delay} $line]} {
        incr delay_count
        if {![regexp {^\s*set_(input|output)_delay -clock \w+ -(max|min) -?[0-9.]+ \S} $line]} {
            lappend dependent [string trim $line]
        }
    }
}
set detail "$delay_count port delays"
if {[llength $dependent]} {
    append detail ", [llength $dependent] other lines: [lrange $dependent 0 2]"
}
verdict "no source, no reference pin, plain delays" [expr {$delay_count > 0 && ![llength $dependent]}] $detail

# HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS
define_corners $corner
foreach liberty [dict get $corner_liberty_files $corner] {
    read_liberty -corner $corner $liberty
}
read_verilog $output_dir/$top_module.v
link_design $top_module
read_spef -corner $corner $output_dir/$top_module.spef
read_sdc $sdc_file

# LOOSE ENDS
# The source constraints leave the asynchronous resets and the first flop of
# each reset synchronizer, which only set_max_delay bounds. The written
# constraints give the resets an input delay, so nothing may be left. The
# unused inputs have no net in the netlist and raise no finding here.
proc setup_findings {text} {
    set findings {}
    set heading ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: (?:There (?:is|are) \d+ )?(.*?)\.?$} $line -> heading]} {
            regsub -all {\m(port|endpoint|clock|register|pin|loop)s\M} $heading {\1} heading
        } elseif {[string trim $line] ne ""} {
            lappend findings "$heading: [string trim $line]"
        }
    }
    return [lsort $findings]
}

with_output_to_variable setup_text {check_setup -verbose}
set channel [open $output_dir/run/${top_module}_check_setup_$corner.txt]
set expected [setup_findings [read $channel]]
close $channel
set found [setup_findings $setup_text]

# A clock pin that a tie cell holds (a spare flop's) has no clock by design.
proc tied_clock_pin {finding} {
    if {![regexp {^unclocked register/latch pin: (\S+)$} $finding -> name]} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction==output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}
set tied [lmap finding $found {if {![tied_clock_pin $finding]} continue; set finding}]
set found [lmap finding $found {if {$finding in $tied} continue; set finding}]
set added [lmap finding $found {if {$finding in $expected} continue; set finding}]
set detail "[llength $found] findings, [llength $added] not found with the source constraints, [llength $tied] clock pins tied"
if {[llength $found]} {
    append detail ": [lrange $found 0 4]"
}
verdict "check_setup finds nothing unconstrained" [expr {![llength $found]}] $detail

# PORT SLACKS
set channel [open $output_dir/run/${top_module}_port_slack_$corner.txt]
set signed_off [dict create]
foreach line [split [string trim [read $channel]] \n] {
    dict set signed_off [lindex $line 0] [lrange $line 1 2]
}
close $channel

proc slack_text {value} {
    expr {abs($value) > 1e6 ? "none" : [format %.3f $value]}
}

set compared 0
set slack_count 0
set worst 0.0
set worst_at "none"
set faults {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $signed_off $name]} {
        lappend faults "$name not in the table"
        continue
    }
    incr compared
    foreach check {setup hold} property {slack_max slack_min} expected [dict get $signed_off $name] {
        set slack [slack_text [get_property $port $property]]
        if {$slack eq "none" || $expected eq "none"} {
            if {$slack ne $expected} {
                lappend faults "$name $check $slack, signed off $expected"
            }
            continue
        }
        incr slack_count
        set difference [expr {abs($slack - $expected)}]
        if {$difference > $worst} {
            set worst $difference
            set worst_at "$name $check"
        }
        if {$difference > $tolerance} {
            lappend faults "$name $check $slack, signed off $expected"
        }
    }
}
if {$compared != [dict size $signed_off]} {
    lappend faults "[expr {[dict size $signed_off] - $compared}] ports of the table are not in the netlist"
}
set detail [format "%d ports, %d slacks, worst difference %.3f ps (%s)" $compared $slack_count $worst $worst_at]
if {[llength $faults]} {
    append detail ", [llength $faults] faults: [lrange $faults 0 4]"
}
verdict "port slacks within $tolerance ps of the source constraints" [expr {$slack_count > 0 && ![llength $faults]}] $detail

if {$failures} {
    puts "$corner check: $failures criteria failed"
    exit 1
}
