#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: check_floorplan.tcl SETTINGS PLACED_DEF SLICE_LIST"
    exit 2
}
lassign $argv settings_file def_file slice_file
source $settings_file

# TARGETS
set utilization_target 0.56
set utilization_tolerance 0.02
# Before the clock tree, port and hold buffers (about 4.4 points in run r1)
set placed_growth_allowance 0.08
set aspect_target 1.5
set aspect_tolerance 0.1
set chain_target 16
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set cfg_chain 15
set top_signal_layer M7
set supply_only_layers {M8 M9}
set orientation_names {R0 N R90 W R180 S R270 E MY FN MX FS MX90 FW MY90 FE}

# RESULTS
set passed 0
set failed 0
proc result {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

# Splits a line into words without Tcl's list rules. DEF escapes the
# brackets in instance names but not in port names, so the escapes go.
proc words {line} {
    return [regexp -all -inline {\S+} [string map {\\ {}} $line]]
}

# Reads a file as a list of statements ending in ';'.
proc statements {file} {
    set channel [open $file r]
    set result {}
    set current {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend current {*}[words $line]
        if {[lindex $current end] eq ";"} {
            lappend result $current
            set current {}
        } elseif {[llength $current] == 1 && [lindex $current 0] eq "END"} {
            lappend result $current
            set current {}
        } elseif {[lindex $current 0] eq "END" && [llength $current] == 2} {
            lappend result $current
            set current {}
        }
    }
    close $channel
    return $result
}

# LIBRARY
# Cell sizes, pin directions and the order of the routing layers.
set cell_size [dict create]
set cell_pins [dict create]
set site_height [dict create]
set routing_layers {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    set channel [open $lef r]
    set macro ""
    set pin ""
    set site ""
    set layer ""
    while {[gets $channel line] >= 0} {
        set tokens [words $line]
        switch -- [lindex $tokens 0] {
            MACRO { set macro [lindex $tokens 1] }
            SITE { set site [lindex $tokens 1] }
            LAYER {
                if {$macro eq "" && [llength $tokens] == 2} {
                    set layer [lindex $tokens 1]
                }
            }
            TYPE {
                if {$macro eq "" && [lindex $tokens 1] eq "ROUTING"} {
                    lappend routing_layers $layer
                }
            }
            SIZE {
                if {$macro ne ""} {
                    dict set cell_size $macro [list [lindex $tokens 1] [lindex $tokens 3]]
                } elseif {$site ne ""} {
                    dict set site_height $site [lindex $tokens 3]
                }
            }
            PIN { set pin [lindex $tokens 1] }
            DIRECTION {
                if {$macro ne "" && $pin ne ""} {
                    dict set cell_pins $macro $pin [lindex $tokens 1]
                }
            }
            END {
                if {[lindex $tokens 1] eq $pin} {
                    set pin ""
                } elseif {[lindex $tokens 1] eq $macro} {
                    set macro ""
                } elseif {[lindex $tokens 1] eq $site} {
                    set site ""
                }
            }
        }
    }
    close $channel
}
proc layer_index {layer} {
    global routing_layers
    return [lsearch -exact $routing_layers $layer]
}

# PLACED DESIGN
set units 1000.0
set die {}
set core {}
set components [dict create]
set pins [dict create]
set net_pins [dict create]
set pin_nets [dict create]
set signal_route_layers [dict create]
set special_layers [dict create]
set section ""
foreach statement [statements $def_file] {
    set keyword [lindex $statement 0]
    if {$keyword in {COMPONENTS PINS NETS SPECIALNETS}} {
        set section $keyword
        continue
    }
    if {$keyword eq "END"} {
        set section ""
        continue
    }
    switch -- $keyword {
        UNITS {
            set units [expr {double([lindex $statement 3])}]
            continue
        }
        DIEAREA {
            set die [list [lindex $statement 2] [lindex $statement 3] [lindex $statement 6] [lindex $statement 7]]
            continue
        }
        ROW {
            lassign [lrange $statement 3 4] x y
            set count [lindex $statement 7]
            set step [lindex $statement 11]
            set height [expr {round([dict get $site_height [lindex $statement 2]] * $units)}]
            set box [list $x $y [expr {$x + $count * $step}] [expr {$y + $height}]]
            if {$core eq ""} {
                set core $box
            } else {
                set core [list [expr {min([lindex $core 0], [lindex $box 0])}] [expr {min([lindex $core 1], [lindex $box 1])}] \
                    [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], [lindex $box 3])}]]
            }
            continue
        }
    }
    if {$keyword ne "-"} {
        continue
    }
    set name [lindex $statement 1]
    switch -- $section {
        COMPONENTS {
            set entry [dict create master [lindex $statement 2] status UNPLACED]
            set index [lsearch -regexp $statement {^(PLACED|FIXED|COVER)$}]
            if {$index >= 0} {
                dict set entry status [lindex $statement $index]
                dict set entry x [lindex $statement [expr {$index + 2}]]
                dict set entry y [lindex $statement [expr {$index + 3}]]
                dict set entry orient [lindex $statement [expr {$index + 5}]]
            }
            set index [lsearch -exact $statement HALO]
            if {$index >= 0} {
                dict set entry halo [lrange $statement [expr {$index + 1}] [expr {$index + 4}]]
            }
            dict set components $name $entry
        }
        PINS {
            set entry [dict create net [lindex $statement [expr {[lsearch -exact $statement NET] + 1}]]]
            set index [lsearch -exact $statement USE]
            dict set entry use [expr {$index >= 0 ? [lindex $statement [expr {$index + 1}]] : "SIGNAL"}]
            set index [lsearch -exact $statement LAYER]
            if {$index >= 0} {
                dict set entry layer [lindex $statement [expr {$index + 1}]]
                dict set entry rect [list [lindex $statement [expr {$index + 3}]] [lindex $statement [expr {$index + 4}]] \
                    [lindex $statement [expr {$index + 7}]] [lindex $statement [expr {$index + 8}]]]
            }
            set index [lsearch -regexp $statement {^(PLACED|FIXED|COVER)$}]
            if {$index >= 0} {
                dict set entry x [lindex $statement [expr {$index + 2}]]
                dict set entry y [lindex $statement [expr {$index + 3}]]
                dict set entry orient [lindex $statement [expr {$index + 5}]]
            }
            dict set pins $name $entry
        }
        NETS {
            set index 2
            while {$index < [llength $statement] && [lindex $statement $index] eq "("} {
                set owner [lindex $statement [expr {$index + 1}]]
                set pin [lindex $statement [expr {$index + 2}]]
                dict lappend net_pins $name [list $owner $pin]
                if {$owner ne "PIN"} {
                    dict set pin_nets $owner $pin $name
                }
                incr index 4
            }
            foreach index [lsearch -all -regexp $statement {^(ROUTED|NEW|FIXED|COVER)$}] {
                dict set signal_route_layers [lindex $statement [expr {$index + 1}]] $name
            }
        }
        SPECIALNETS {
            set index [lsearch -exact $statement USE]
            set use [expr {$index >= 0 ? [lindex $statement [expr {$index + 1}]] : "SIGNAL"}]
            foreach index [lsearch -all -regexp $statement {^(ROUTED|NEW|FIXED|COVER)$}] {
                dict set special_layers [lindex $statement [expr {$index + 1}]] $name $use
            }
        }
    }
}
if {$die eq "" || $core eq "" || [dict size $components] == 0 || [dict size $pins] == 0} {
    puts stderr "$def_file holds no placed design"
    exit 1
}

# UTILIZATION
# Cells, taps and macros count; fill and decap cells, which only the finish
# stage adds, do not. A design with fill is the routed one and is held to the
# target; a placed one must leave room for what the later stages add.
set cell_area 0.0
set routed 0
foreach {name entry} $components {
    if {[regexp {^(FILLER|DECAP)} [dict get $entry master]]} {
        set routed 1
        continue
    }
    lassign [dict get $cell_size [dict get $entry master]] width height
    set cell_area [expr {$cell_area + $width * $height}]
}
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {($core_x1 - $core_x0) / $units}]
set core_height [expr {($core_y1 - $core_y0) / $units}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$routed} {
    result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%% of the core, routed (target %.0f%% +- %.0f points)" [expr {100 * $utilization}] \
            [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
} else {
    set placed_low [expr {$utilization_target - $placed_growth_allowance}]
    result utilization [expr {$utilization >= $placed_low && $utilization <= $utilization_target}] \
        [format "%.1f%% of the core, placed (from %.0f%% to the target of %.0f%%)" [expr {100 * $utilization}] \
            [expr {100 * $placed_low}] [expr {100 * $utilization_target}]]
}
result utilization_setting [expr {abs($target_utilization - $utilization_target) < 1e-6}] \
    [format "the flow sizes the core for %.0f%%" [expr {100 * $target_utilization}]]

# OUTLINE
set aspect [expr {$core_height / $core_width}]
lassign $die die_x0 die_y0 die_x1 die_y1
result aspect_ratio [expr {abs($aspect - $aspect_target) <= $aspect_tolerance && $die_y1 - $die_y0 > $die_x1 - $die_x0}] \
    [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $aspect]

# MACROS
set sram_count 0
set halo_misses {}
set orientation_misses {}
set halo_boxes {}
foreach {name entry} $components {
    if {[regexp $sram_low_pattern $name]} {
        set expected [dict get $orientation_names $sram_low_orientation]
    } elseif {[regexp $sram_high_pattern $name]} {
        set expected [dict get $orientation_names $sram_high_orientation]
    } else {
        continue
    }
    incr sram_count
    if {![dict exists $entry orient] || [dict get $entry orient] ne $expected || [dict get $entry status] ne "FIXED"} {
        lappend orientation_misses $name
    }
    set halo [expr {round($macro_halo * $units)}]
    if {![dict exists $entry halo] || [lsort -integer [dict get $entry halo]] ne [list $halo $halo $halo $halo]} {
        lappend halo_misses $name
        continue
    }
    lassign [dict get $cell_size [dict get $entry master]] width height
    set x [dict get $entry x]
    set y [dict get $entry y]
    lappend halo_boxes [list [expr {$x - $halo}] [expr {$y - $halo}] \
        [expr {$x + round($width * $units) + $halo}] [expr {$y + round($height * $units) + $halo}]]
}
set intruders 0
foreach {name entry} $components {
    if {![dict exists $entry x] || [regexp "$sram_low_pattern|$sram_high_pattern" $name]} {
        continue
    }
    lassign [dict get $cell_size [dict get $entry master]] width height
    set x0 [dict get $entry x]
    set y0 [dict get $entry y]
    set x1 [expr {$x0 + round($width * $units)}]
    set y1 [expr {$y0 + round($height * $units)}]
    foreach box $halo_boxes {
        if {$x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]} {
            incr intruders
        }
    }
}
set expected_srams [expr {2 * $bank_count}]
result macro_orientation [expr {$sram_count == $expected_srams && [llength $orientation_misses] == 0}] \
    "$sram_count of $expected_srams SRAMs found, low $sram_low_orientation, high $sram_high_orientation, fixed; misses: [lrange $orientation_misses 0 3]"
result macro_halo [expr {$sram_count == $expected_srams && [llength $halo_misses] == 0 && $intruders == 0}] \
    "halo $macro_halo um on every SRAM; misses: [lrange $halo_misses 0 3], cells inside: $intruders"

# PIN SIDES
set side_misses {}
set layer_misses {}
set supply_misses {}
foreach {name entry} $pins {
    if {[dict get $entry use] in {POWER GROUND}} {
        if {[dict get $entry layer] ne $supply_pin_layer} {
            lappend supply_misses $name
        }
        continue
    }
    set expected ""
    foreach {side patterns} [list west $pins_west east $pins_east south $pins_south] {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
            }
        }
    }
    lassign [dict get $entry rect] rx0 ry0 rx1 ry1
    set x [dict get $entry x]
    set y [dict get $entry y]
    switch -- [dict get $entry orient] {
        N { set box [list [expr {$x + $rx0}] [expr {$y + $ry0}] [expr {$x + $rx1}] [expr {$y + $ry1}]] }
        S { set box [list [expr {$x - $rx1}] [expr {$y - $ry1}] [expr {$x - $rx0}] [expr {$y - $ry0}]] }
        E { set box [list [expr {$x + $ry0}] [expr {$y - $rx1}] [expr {$x + $ry1}] [expr {$y - $rx0}]] }
        W { set box [list [expr {$x - $ry1}] [expr {$y + $rx0}] [expr {$x - $ry0}] [expr {$y + $rx1}]] }
        FN { set box [list [expr {$x - $rx1}] [expr {$y + $ry0}] [expr {$x - $rx0}] [expr {$y + $ry1}]] }
        FS { set box [list [expr {$x + $rx0}] [expr {$y - $ry1}] [expr {$x + $rx1}] [expr {$y - $ry0}]] }
        FE { set box [list [expr {$x + $ry0}] [expr {$y + $rx0}] [expr {$x + $ry1}] [expr {$y + $rx1}]] }
        FW { set box [list [expr {$x - $ry1}] [expr {$y - $rx1}] [expr {$x - $ry0}] [expr {$y - $rx0}]] }
    }
    lassign $box bx0 by0 bx1 by1
    set actual ""
    if {$bx0 <= $die_x0} {
        set actual west
    } elseif {$bx1 >= $die_x1} {
        set actual east
    } elseif {$by0 <= $die_y0} {
        set actual south
    } elseif {$by1 >= $die_y1} {
        set actual north
    }
    if {$expected eq "" || $actual ne $expected} {
        lappend side_misses "$name ($actual, expected [expr {$expected eq {} ? {none} : $expected}])"
    }
    set allowed [expr {$actual eq "south" ? $pin_layers_vertical : $pin_layers_horizontal}]
    if {[lsearch -exact $allowed [dict get $entry layer]] < 0 || [layer_index [dict get $entry layer]] > [layer_index $top_signal_layer]} {
        lappend layer_misses "$name on [dict get $entry layer]"
    }
}
result pin_sides [expr {[llength $side_misses] == 0}] \
    "[dict size $pins] pins, west {$pins_west}, east {$pins_east}, south {$pins_south}; misses: [lrange $side_misses 0 4]"
result pin_layers [expr {[llength $layer_misses] == 0}] \
    "edge pins on {$pin_layers_horizontal}, south pins on {$pin_layers_vertical}; misses: [lrange $layer_misses 0 4]"
result supply_pins [expr {[llength $supply_misses] == 0}] "supply pins on $supply_pin_layer; misses: $supply_misses"

# SLICES
set slice_channel [open $slice_file r]
set listed 0
set slice_misses {}
set listed_names [dict create]
while {[gets $slice_channel line] >= 0} {
    lassign [words $line] name x y orient
    if {$name eq ""} {
        continue
    }
    incr listed
    dict set listed_names $name 1
    set expected_orient [dict get $orientation_names $orient]
    if {![dict exists $components $name]} {
        lappend slice_misses "$name missing"
        continue
    }
    set entry [dict get $components $name]
    if {[dict get $entry status] ne "FIXED" || [dict get $entry x] != round($x * $units) \
            || [dict get $entry y] != round($y * $units) || [dict get $entry orient] ne $expected_orient} {
        lappend slice_misses "$name at [dict get $entry x] [dict get $entry y] [dict get $entry orient] [dict get $entry status]"
    }
}
close $slice_channel
set slice_pattern "^u_bank\[0-9\]\\.(?:.*\\.)?([join $slice_registers |])\\\\?\\\[\[0-9\]+\\\\?\\\]"
set unlisted 0
foreach name [dict keys $components] {
    if {[regexp $slice_pattern $name] && ![dict exists $listed_names $name]} {
        incr unlisted
    }
}
set expected_slices [expr {$bank_count * [llength $slice_registers] * 96}]
result slices [expr {$listed == $expected_slices && $unlisted == 0 && [llength $slice_misses] == 0}] \
    "$listed of $expected_slices slice registers listed, $unlisted not listed; misses: [lrange $slice_misses 0 3]"

# SCAN CHAINS
# Chains are traced through the nets, across the buffers that repair adds.
proc pin_direction {component pin} {
    global components cell_pins
    if {$component eq "PIN"} {
        return PORT
    }
    return [dict get $cell_pins [dict get $components $component master] $pin]
}

proc single_input {component} {
    global components cell_pins
    set inputs {}
    set outputs {}
    dict for {pin direction} [dict get $cell_pins [dict get $components $component master]] {
        if {$direction eq "INPUT"} {
            lappend inputs $pin
        } elseif {$direction eq "OUTPUT"} {
            lappend outputs $pin
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [list [lindex $inputs 0] [lindex $outputs 0]]
    }
    return {}
}

# Returns the port that clocks a pin, through clock gates, buffers and inverters.
proc clock_port {component pin} {
    global pin_nets net_pins
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $pin_nets $component $pin]} {
            return ""
        }
        set net [dict get $pin_nets $component $pin]
        set driver ""
        foreach item [dict get $net_pins $net] {
            lassign $item owner owner_pin
            if {$owner eq "PIN"} {
                return $owner_pin
            }
            if {[pin_direction $owner $owner_pin] eq "OUTPUT"} {
                set driver $owner
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set component $driver
        if {[catch {pin_direction $component CLK}] == 0} {
            set pin CLK
        } elseif {[llength [single_input $component]] == 2} {
            set pin [lindex [single_input $component] 0]
        } else {
            return ""
        }
    }
    return ""
}

# Returns what drives a pin, past buffers and inverters: a port as
# {PIN name}, a flop as {component}, or nothing.
proc data_source {component pin} {
    global pin_nets net_pins
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $pin_nets $component $pin]} {
            return ""
        }
        set net [dict get $pin_nets $component $pin]
        set driver ""
        foreach item [dict get $net_pins $net] {
            lassign $item owner owner_pin
            if {$owner eq "PIN"} {
                return [list PIN $owner_pin]
            }
            if {[pin_direction $owner $owner_pin] eq "OUTPUT"} {
                set driver $owner
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[catch {pin_direction $driver CLK}] == 0} {
            return [list $driver]
        }
        set through [single_input $driver]
        if {[llength $through] != 2} {
            return ""
        }
        set component $driver
        set pin [lindex $through 0]
    }
    return ""
}

# Returns the scan loads (component SI, or the port) reached from a net,
# past buffers and inverters.
proc scan_loads {net} {
    global net_pins pin_nets scan_out_port
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach item [dict get $net_pins $net] {
            lassign $item owner pin
            if {$owner eq "PIN"} {
                if {[string match "$scan_out_port\\\[*" $pin]} {
                    lappend found [list PIN $pin]
                }
            } elseif {$pin eq "SI"} {
                lappend found [list $owner]
            } elseif {[pin_direction $owner $pin] eq "INPUT"} {
                set through [single_input $owner]
                if {[llength $through] == 2 && [lindex $through 0] eq $pin && [dict exists $pin_nets $owner [lindex $through 1]]} {
                    lappend queue [dict get $pin_nets $owner [lindex $through 1]]
                }
            }
        }
    }
    return $found
}

set flop_pattern {^(DFF|SDF)}
set flops {}
set reset_stages {}
foreach {name entry} $components {
    if {[regexp $flop_pattern [dict get $entry master]]} {
        lappend flops $name
        set source [data_source $name D]
        if {[lindex $source 0] eq "PIN" && [lsearch -exact $reset_ports [lindex $source 1]] >= 0} {
            lappend reset_stages $name
        }
    }
}

set chained [dict create]
set chain_misses {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set scan_in "$scan_in_port\[$chain\]"
    set scan_out "$scan_out_port\[$chain\]"
    if {![dict exists $pins $scan_in] || ![dict exists $pins $scan_out]} {
        lappend chain_misses "chain $chain: no ports"
        continue
    }
    set net [dict get $pins $scan_in net]
    set members {}
    set domains {}
    set ended 0
    while {[llength $members] <= [llength $flops]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_misses "chain $chain: [llength $loads] scan loads after [llength $members] registers"
            break
        }
        set load [lindex $loads 0]
        if {[lindex $load 0] eq "PIN"} {
            set ended [expr {[lindex $load 1] eq $scan_out}]
            if {!$ended} {
                lappend chain_misses "chain $chain: ends at [lindex $load 1]"
            }
            break
        }
        set member [lindex $load 0]
        lappend members $member
        dict set chained $member $chain
        lappend domains [clock_port $member CLK]
        set net [dict get $pin_nets $member QN]
    }
    if {!$ended} {
        continue
    }
    set expected_domain [expr {$chain == $cfg_chain ? $cfg_clock_port : $core_clock_port}]
    set other_domains [lsearch -all -inline -not -exact $domains $expected_domain]
    if {[llength $members] == 0 || [llength $other_domains] > 0} {
        lappend chain_misses "chain $chain: [llength $members] registers, [llength $other_domains] outside $expected_domain"
        continue
    }
    set last [lindex $members end]
    set source [data_source $last D]
    if {[llength $source] == 1 && [clock_port [lindex $source 0] CLK] ne $expected_domain} {
        lappend chain_misses "chain $chain: ends on synchronizer first stage $last"
    }
}
# A spare flop's clock pin is held by a tie cell, so it shifts nothing and
# stays out of the chains.
proc tied {component pin} {
    global pin_nets net_pins components
    if {![dict exists $pin_nets $component $pin]} {
        return 0
    }
    foreach item [dict get $net_pins [dict get $pin_nets $component $pin]] {
        lassign $item owner owner_pin
        if {$owner ne "PIN" && [pin_direction $owner $owner_pin] eq "OUTPUT"
            && [regexp {^TIE} [dict get $components $owner master]]} {
            return 1
        }
    }
    return 0
}

set unchained 0
set tied_flops 0
foreach name $flops {
    if {[tied $name CLK]} {
        incr tied_flops
        if {[dict exists $chained $name]} {
            lappend chain_misses "$name: clock tied, but in chain [dict get $chained $name]"
        }
    } elseif {![dict exists $chained $name] && [lsearch -exact $reset_stages $name] < 0} {
        incr unchained
    }
}
set scanned_resets 0
foreach name $reset_stages {
    if {[dict exists $chained $name]} {
        incr scanned_resets
    }
}
result scan_chains [expr {[llength $chain_misses] == 0 && $unchained == 0 && $scanned_resets == 0 && [llength $reset_stages] == [llength $reset_ports]}] \
    "[dict size $chained] of [llength $flops] flops in $chain_target chains (0-14 $core_clock_port, $cfg_chain $cfg_clock_port), [llength $reset_stages] reset first stages and $tied_flops flops with a tied clock left out, $unchained others unchained; misses: [lrange $chain_misses 0 3]"
result scan_settings [expr {$scan_chain_count == $chain_target && $scan_cfg_chain == $cfg_chain}] \
    "the flow builds $scan_chain_count chains, $scan_cfg_chain on $cfg_clock_port"

# ROUTING LAYERS
set top [layer_index $top_signal_layer]
set setting_ok [expr {[layer_index $signal_layer_min] >= 0 && [layer_index $signal_layer_max] <= $top \
    && [layer_index $clock_layer_min] >= 0 && [layer_index $clock_layer_max] <= $top && [layer_index $signal_layer_limit] == $top}]
set high_signal_layers {}
dict for {layer nets} $signal_route_layers {
    if {[layer_index $layer] > $top} {
        lappend high_signal_layers $layer
    }
}
result signal_layers [expr {$setting_ok && [llength $high_signal_layers] == 0}] \
    "signals on $signal_layer_min-$signal_layer_max, clocks on $clock_layer_min-$clock_layer_max; signal wires above $top_signal_layer: $high_signal_layers"

set supply_misses {}
dict for {layer nets} $special_layers {
    if {[layer_index $layer] > $top} {
        dict for {net use} $nets {
            if {$use ni {POWER GROUND}} {
                lappend supply_misses "$net on $layer"
            }
        }
        if {$layer ni $supply_only_layers} {
            lappend supply_misses "grid on $layer"
        }
    }
}
foreach layer $supply_only_layers {
    if {![dict exists $special_layers $layer]} {
        lappend supply_misses "no grid on $layer"
    }
}
result supply_layers [expr {[llength $supply_misses] == 0}] \
    "above $top_signal_layer only supply, on {$supply_only_layers}; misses: $supply_misses"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
