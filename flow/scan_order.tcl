# SCAN CHAIN ORDER
# Each chain keeps the registers it was stitched with after global placement,
# but is reordered once the clock tree is built. Registers on one leaf clock
# net follow each other, so most shift pairs share their whole clock path and
# the timer's derate removes no hold margin between them. Leaf groups are
# visited up the west half of the chain's strip and down its east half. The
# last register of each chain stays last, so that no chain ends on a
# synchronizer's first stage and the scan output keeps its driver.
set block [ord::get_db_block]
set chain_input [file join [file dirname $::env(FRE_INPUT)] scan_chains.txt]

set chains [dict create]
set channel [open $chain_input]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan register $name of chain $chain is not in the design"
    }
    dict lappend chains $chain $inst
}
close $channel
if {[dict size $chains] != $scan_chain_count} {
    error "$chain_input holds [dict size $chains] chains, not $scan_chain_count"
}

# Returns the mean of a list.
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Removes the cells of a net that drives nothing, up to the first driver that
# still has other loads.
proc drop_unloaded_buffers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            return
        }
        set driver [$pin getInst]
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [$driver findITerm A] eq "NULL"} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        drop_unloaded_buffers $input
    }
}

set order_lines {}
set shared_pairs 0
set total_pairs 0
dict for {chain registers} $chains {
    set first [lindex $registers 0]
    set last [lindex $registers end]
    set head [[$first findITerm SI] getNet]

    # Leaf groups
    set groups [dict create]
    foreach inst [lrange $registers 0 end-1] {
        set box [$inst getBBox]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list [$box xCenter] [$box yCenter] $inst]
    }
    set centres {}
    dict for {net members} $groups {
        lappend centres [list [mean [lmap member $members {lindex $member 0}]] \
            [mean [lmap member $members {lindex $member 1}]] $net]
    }
    set by_x [lsort -real -index 0 $centres]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach group [lsort -real -index 1 [lrange $by_x 0 [expr {$half - 1}]]] {
        foreach member [lsort -real -index 1 [dict get $groups [lindex $group 2]]] {
            lappend order [lindex $member 2]
        }
    }
    foreach group [lsort -real -decreasing -index 1 [lrange $by_x $half end]] {
        foreach member [lsort -real -decreasing -index 1 [dict get $groups [lindex $group 2]]] {
            lappend order [lindex $member 2]
        }
    }
    lappend order $last

    # Restitching
    set old_nets {}
    foreach inst $order {
        set pin [$inst findITerm SI]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
    }
    set previous $head
    set previous_clock ""
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set clock [[$inst findITerm CLK] getNet]
        if {$position > 0} {
            incr total_pairs
            if {$clock eq $previous_clock} {
                incr shared_pairs
            }
        }
        set previous [[$inst findITerm QN] getNet]
        set previous_clock $clock
        lappend order_lines "$chain $position [$inst getName]"
        incr position
    }
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            drop_unloaded_buffers $net
        }
    }
}

set channel [open $output_dir/scan_chains.txt w]
puts $channel [join $order_lines \n]
close $channel
puts "scan order: $shared_pairs of $total_pairs shift pairs share a leaf clock net"
