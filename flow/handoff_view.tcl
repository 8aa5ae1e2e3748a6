set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set corner $::env(FRE_CORNER)
set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/run

# Reads a view's Liberty text into a dict keyed by {pin related_pin timing_type
# side table}, where side is early (the groups with an sdf_cond) or late. Each
# entry holds the table's variables, indices and values.
proc read_view_tables {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set templates [dict create]
    set tables [dict create]
    set group ""
    set pin ""
    foreach line $lines {
        if {$group ne ""} {
            if {![regexp {^\s*\}\s*$} $line]} {
                append body $line
                continue
            }
            set fields [dict create]
            set variables [regexp -all -inline {variable_[12]\s*:\s*\w+} $body]
            if {[llength $variables]} {
                dict set fields variables [lmap variable $variables {lindex $variable end}]
            }
            foreach field {index_1 index_2 values} {
                if {[regexp "$field\\(\"(\[^)\]*)\\)" $body -> text]} {
                    dict set fields $field [split [regsub -all {[\s"\\]} $text ""] ,]
                }
            }
            if {$group eq "template"} {
                dict set templates $name $fields
            } else {
                set table $fields
                if {[dict exists $templates $template]} {
                    set table [dict merge [dict get $templates $template] $fields]
                }
                dict set tables [list $pin $related $type $side $group] $table
            }
            set group ""
        } elseif {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
            set group template
            set body ""
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set side late
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            set side early
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> group template]} {
            set body ""
        }
    }
    return $tables
}

# Looks a table up at a point given as a dict of variable and value, between
# the two nearest indices of each variable.
proc table_value {table point} {
    if {![dict exists $table variables]} {
        return [lindex [dict get $table values] 0]
    }
    set weights {}
    foreach variable [dict get $table variables] field {index_1 index_2} {
        set index [dict get $table $field]
        set value [dict get $point $variable]
        set low 0
        while {$low < [llength $index] - 2 && [lindex $index $low+1] < $value} {
            incr low
        }
        set high [expr {min($low + 1, [llength $index] - 1)}]
        set span [expr {double([lindex $index $high] - [lindex $index $low])}]
        set share [expr {$span > 0 ? ($value - [lindex $index $low]) / $span : 0.0}]
        lappend weights [list $low [expr {1.0 - $share}] $high $share] [llength $index]
    }
    if {[llength $weights] == 2} {
        lappend weights {0 1.0 0 0.0} 1
    }
    lassign $weights rows row_count columns column_count
    set values [dict get $table values]
    set result 0.0
    foreach {row row_weight} $rows {
        foreach {column column_weight} $columns {
            set result [expr {$result + $row_weight * $column_weight * [lindex $values [expr {$row * $column_count + $column}]]}]
        }
    }
    return $result
}

# CORNER LIBRARIES
# One corner a session: with both loaded, the fast view takes the slow corner's
# clock-to-output and would hide hold misses at the top.
define_corners $corner
foreach liberty [dict get $corner_liberty_files $corner] {
    read_liberty -corner $corner $liberty
}

# DESIGN AND PARASITICS
read_db $::env(FRE_INPUT)
read_spef -corner $corner $output_dir/$top_module.spef

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, and
# the top then counts its own driver again. The view is written from a copy of
# the functional constraints without set_driving_cell.
set channel [open $::env(FRE_SDC)]
set sdc_lines [split [read $channel] \n]
close $channel
set view_sdc $output_dir/run/${top_module}_view_$corner.sdc
set kept [list "# $::env(FRE_SDC) without set_driving_cell, for the timing views"]
foreach line $sdc_lines {
    if {![regexp {^\s*#} $line] && [regexp {set_driving_cell} $line]} {
        if {![regexp {^\s*set_driving_cell\M[^\\]*$} $line]} {
            error "set_driving_cell in a form that the view cannot drop: $line"
        }
        continue
    }
    lappend kept $line
}
set channel [open $view_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# VIEW
set view $output_dir/${top_module}_$corner.lib
set library ${top_module}_$corner
write_timing_model -corner $corner -library_name $library -cell_name $top_module $view

# VIEW CHECK
read_liberty $view
set view_pins [lmap pin [get_lib_pins $library/$top_module/*] {get_name $pin}]
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $view_pins} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "$view lacks [llength $missing] ports: [lrange $missing 0 9]"
}
puts "$corner view: [llength $view_pins] ports"

# Figures are read at a clock and data slew of 10 ps and the 4 fF port load of
# the constraints.
set point [dict create input_net_transition 10 related_pin_transition 10 \
    constrained_pin_transition 10 total_output_net_capacitance 4]
set tables [read_view_tables $view]
foreach {pin type} {pkt_valid rising_edge pr0_ready rising_edge pr0_valid setup_rising pr0_valid hold_rising} {
    set figures {}
    foreach table {cell_rise cell_fall rise_constraint fall_constraint} {
        set key [list $pin clk $type late $table]
        if {[dict exists $tables $key]} {
            lappend figures [format "%s %.1f" $table [table_value [dict get $tables $key] $point]]
        }
    }
    puts "$corner view: $pin $type, [join $figures {, }] ps"
}

# The fast view must be faster than the slow one on every clock-to-output arc,
# the check that catches a session with both corners loaded.
if {$corner eq "ff"} {
    set slow_tables [read_view_tables $output_dir/${top_module}_ss.lib]
    set compared 0
    set slower {}
    dict for {key table} $tables {
        lassign $key pin related type side
        if {$type ne "rising_edge" || $side ne "late"} {
            continue
        }
        incr compared
        set fast [table_value $table $point]
        set slow [table_value [dict get $slow_tables $key] $point]
        if {$fast >= $slow} {
            lappend slower [format "%s %.1f/%.1f" $pin $fast $slow]
        }
    }
    if {$compared == 0 || [llength $slower]} {
        error "fast view: $compared clock-to-output tables compared, not faster in [llength $slower]: [lrange $slower 0 9]"
    }
    puts "ff view: faster than ss in all $compared clock-to-output tables"
}
