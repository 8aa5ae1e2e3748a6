set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/run

# DESIGN
read_db $::env(FRE_INPUT)
set block [ord::get_db_block]

# PARASITICS
# The rules hold a single model, so this file serves the fast view as well.
extract_parasitics -ext_model_file $rc_rules
write_spef $output_dir/$top_module.spef

# SUPPLY PINS
# Only the M9 straps are pins in the database. The M8 straps join them in the
# same port, so that the top can connect its grid on either layer.
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# ABSTRACT
# Every layer in use is closed over the whole block. Only the routing layers up
# to the signal limit stay as obstructions: the implant layers mean nothing to
# the top, and M8 and M9 carry nothing but the supply pins.
set full_lef $output_dir/run/${top_module}_full.lef
write_abstract_lef -bloat_occupied_layers $full_lef

set obstruction_layers {}
set limit_level [[[ord::get_db_tech] findLayer $signal_layer_limit] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $limit_level} {
        lappend obstruction_layers [$layer getName]
    }
}

set channel [open $full_lef]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set keep_layer 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        set keep_layer [expr {$layer_name in $obstruction_layers}]
    }
    if {!$in_obstruction || $keep_layer || [regexp {^\s*OBS\s*$} $line]} {
        lappend kept $line
    }

    # The writer declares no symmetry, which allows R0 alone. The pins stay on
    # the tracks when mirrored about the y axis, but not about the x axis.
    if {[regexp {^\s*CLASS BLOCK\s*;} $line]} {
        lappend kept "  SYMMETRY Y ;"
    }
}
set channel [open $output_dir/$top_module.lef w]
puts -nonewline $channel [join $kept \n]
close $channel

# ABSTRACT CHECK
# Each port of the block must stand in the abstract with its own layers, and
# the obstructions must cover exactly the routing layers up to the limit.
set lef_layers [dict create]
set obstructed {}
set pin_name ""
set in_obstruction 0
foreach line $kept {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin_name $name
        dict set lef_layers $pin_name {}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin_name} {
        set pin_name ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        if {$in_obstruction} {
            lappend obstructed $layer_name
        } elseif {$pin_name ne ""} {
            dict lappend lef_layers $pin_name $layer_name
        }
    }
}

set faults {}
set port_count 0
foreach bterm [$block getBTerms] {
    incr port_count
    set name [$bterm getName]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {![dict exists $lef_layers $name]} {
        lappend faults "port $name is missing"
    } elseif {[lsort -unique [dict get $lef_layers $name]] ne [lsort -unique $layers]} {
        lappend faults "port $name is on [lsort -unique [dict get $lef_layers $name]], not on [lsort -unique $layers]"
    }
}
if {[dict size $lef_layers] != $port_count} {
    lappend faults "[dict size $lef_layers] pins for $port_count ports"
}
if {[lsort $obstructed] ne [lsort $obstruction_layers]} {
    lappend faults "obstructions on [lsort $obstructed], expected [lsort $obstruction_layers]"
}
if {[llength [lsearch -all -regexp $kept {^\s*SYMMETRY Y ;}]] != 1} {
    lappend faults "the abstract does not declare SYMMETRY Y once"
}
foreach net_name [list $power_net $ground_net] {
    if {[lsort -unique [dict get $lef_layers $net_name]] ne {M8 M9}} {
        lappend faults "$net_name is not on M8 and M9"
    }
}
if {[llength $faults]} {
    error "abstract: [join $faults {; }]"
}
puts "abstract: $port_count ports with their layers, obstructions on [join $obstruction_layers {, }]"

# HAND-OFF COPIES
file copy -force $::env(FRE_NETLIST) $output_dir/$top_module.v
file copy -force $::env(FRE_GDS) $output_dir/$top_module.gds

# The netlist for a top's layout-versus-schematic check holds every cell of
# the layout, fill, decap and taps too, each with its supply pins, so that a
# cell with no signal pin (a tie-high spare) is written with pins and no cell
# of the GDS is missing from it. The functional netlist above leaves out the
# physical cells.
write_verilog -include_pwr_gnd $output_dir/${top_module}_lvs.v
set channel [open $output_dir/${top_module}_lvs.v]
set written [regexp -all -line {^ \S+ \S+ +\(} [read $channel]]
close $channel
set instances [llength [$block getInsts]]
if {$written != $instances} {
    error "netlist for LVS: $written instances written, $instances in the layout"
}
puts "netlist for LVS: $written instances with supply pins, as many as the layout holds"

# The constraints are written for each corner by handoff_sdc.tcl. A copy of
# the functional constraints would source the sign-off installation, so an
# older one is removed.
file delete -force $output_dir/$top_module.sdc
