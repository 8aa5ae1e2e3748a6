# SCAN CHAINS
# Chains 0 to 14 hold the clk registers and chain 15 the cfg_clk registers,
# so no chain crosses a domain. The clk registers are cut into vertical
# strips of equal count, one per chain, and each strip runs up its west half
# and down its east half. Strips go to chains in the order of their scan_in
# pins along the south edge.
set block [ord::get_db_block]

# Returns the port that clocks a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Returns the flop that drives a pin, through buffers and inverters; an SRAM
# or any other driver gives none.
proc driving_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] isSequential]} {
            if {[$driver findITerm CLK] eq "NULL"} {
                return ""
            }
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

# Removes a net that drives nothing, with its driving cells and, in turn,
# their inputs' nets (the constant on the scan outputs before stitching).
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            return
        }
        lappend drivers [$pin getInst]
    }
    set inputs {}
    foreach driver $drivers {
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        drop_unloaded $input
    }
}

# Orders registers {x y inst} up the west half and down the east half.
proc serpentine {registers} {
    set by_x [lsort -real -index 0 $registers]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -real -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $by_x $half end]]
    return [concat $up $down]
}

# Returns the net of a port bit, made if the netlist left it unconnected.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set core_registers {}
set cfg_registers {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [$inst findITerm CLK]]
    set box [$inst getBBox]
    set entry [list [$box xCenter] [$box yCenter] $inst]
    if {$domain eq $core_clock_port} {
        lappend core_registers $entry
    } elseif {$domain eq $cfg_clock_port} {
        lappend cfg_registers $entry
    } else {
        error "[$inst getName] is clocked from '$domain'"
    }
    set source [driving_register [$inst findITerm D]]
    if {$source ne "" && [clock_port [$source findITerm CLK]] ne $domain} {
        lappend first_stages [$inst getName]
    }
}

puts "scan: [llength $core_registers] $core_clock_port and [llength $cfg_registers] $cfg_clock_port registers, [llength $first_stages] synchronizer first stages"

# CHAIN ORDER
set core_chain_count [expr {$scan_chain_count - 1}]
set scan_in_bits {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set box [[$block findBTerm "$scan_in_port\[$chain\]"] getBBox]
    lappend scan_in_bits [list [$box xCenter] $chain]
}
set strip_size [expr {int(ceil(double([llength $core_registers]) / $core_chain_count))}]
set by_x [lsort -real -index 0 $core_registers]
set strip 0
set chains [dict create]
foreach pin [lsort -real -index 0 $scan_in_bits] {
    set chain [lindex $pin 1]
    set first [expr {$strip * $strip_size}]
    dict set chains $chain [serpentine [lrange $by_x $first [expr {$first + $strip_size - 1}]]]
    incr strip
}
dict set chains $scan_cfg_chain [serpentine $cfg_registers]

# A chain must not end on a synchronizer's first stage, so such a register
# trades places with the last one before it that is not.
dict for {chain registers} $chains {
    set last [expr {[llength $registers] - 1}]
    set swap $last
    while {$swap >= 0 && [lsearch -exact $first_stages [[lindex $registers $swap 2] getName]] >= 0} {
        incr swap -1
    }
    if {$swap < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    if {$swap != $last} {
        set end [lindex $registers $last]
        lset registers $last [lindex $registers $swap]
        lset registers $swap $end
        dict set chains $chain $registers
    }
}

# STITCHING
set chain_file [open $output_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous [port_net "$scan_in_port\[$chain\]"]
    set position 0
    foreach entry [dict get $chains $chain] {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        puts $chain_file "$chain $position [$inst getName]"
        incr position
    }
    set scan_out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$scan_out_term getNet]
    if {$old_net ne "NULL"} {
        $scan_out_term disconnect
        drop_unloaded $old_net
    }
    $scan_out_term connect $previous
    puts "scan chain $chain: $position registers"
}
close $chain_file
