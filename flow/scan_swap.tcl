# SCAN FLOP SWAP
# Every DFFHQN flop becomes the SDFH of the same drive and threshold, which
# also has only QN. The first stages of the reset synchronizers stay plain.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_term [$block findBTerm $scan_enable_port]
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
    $scan_enable_term connect $scan_enable_net
}

set reset_first_stages {}
foreach port $reset_ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend reset_first_stages [[$iterm getInst] getName]
        }
    }
}
if {[llength $reset_first_stages] != [llength $reset_ports]} {
    error "reset synchronizer first stages: found {$reset_first_stages}"
}

set swapped 0
set unknown_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $cell -> flop vt]} {
        continue
    }
    if {[lsearch -exact $reset_first_stages $name] >= 0} {
        continue
    }
    if {![dict exists $scan_flop_map $flop]} {
        lappend unknown_flops $name
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}
if {[llength $unknown_flops] > 0} {
    error "flops without a scan twin: [lrange $unknown_flops 0 9]"
}
global_connect
puts "scan swap: $swapped flops, kept plain: $reset_first_stages"
