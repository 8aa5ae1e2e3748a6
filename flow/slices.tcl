set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir
read_db $::env(FRE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
set row_step [expr {round($row_height * $dbu)}]

# SLICE REGISTERS
# Bits are found by name and kept by bank, register and bit index. The
# database escapes the brackets of a bit index.
set register_pattern "^u_bank(\[0-9\])\\.(?:.*\\.)?([join $slice_registers |])\\\\?\\\[(\[0-9\]+)\\\\?\\\]"
set slice_bits [dict create]
set column_pitch 0
foreach inst [$block getInsts] {
    if {![regexp $register_pattern [$inst getName] -> bank register bit]} {
        continue
    }
    dict set slice_bits $bank $register $bit $inst
    set column_pitch [expr {max($column_pitch, [[$inst getMaster] getWidth])}]
}
foreach bank [lsort [dict keys $slice_bits]] {
    foreach register $slice_registers {
        set count [expr {[dict exists $slice_bits $bank $register] ? [dict size [dict get $slice_bits $bank $register]] : 0}]
        if {$count != 96} {
            error "bank $bank $register: $count bits found, 96 expected"
        }
    }
}
if {[dict size $slice_bits] != $bank_count} {
    error "slice registers found in [dict size $slice_bits] banks"
}

# ROWS AND TAPS
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $core_y0) / $row_step}] $row
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Returns the channel row piece at row index that touches the SRAM's pin edge.
proc channel_row {row_index sram side} {
    global rows
    set sram_box [$sram getBBox]
    set best ""
    foreach row [dict get $rows $row_index] {
        set box [$row getBBox]
        if {$side eq "west" && [$box xMin] >= [$sram_box xMax]} {
            if {$best eq "" || [$box xMin] < [[$best getBBox] xMin]} {
                set best $row
            }
        }
        if {$side eq "east" && [$box xMax] <= [$sram_box xMin]} {
            if {$best eq "" || [$box xMax] > [[$best getBBox] xMax]} {
                set best $row
            }
        }
    }
    return $best
}

# Places one register's bits for one SRAM: bit k of the group goes to row
# k / slice_columns above the row of pin 0, column k % slice_columns counted
# from first_column away from the SRAM.
proc place_slice {insts sram pin first_column side} {
    global block dbu core_y0 row_step slice_columns column_pitch occupied tap_cell placed_slices
    set pin_box [[$sram findITerm $pin] getBBox]
    set base_row [expr {([$pin_box yCenter] - $core_y0) / $row_step}]
    set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
    foreach {k inst} $insts {
        set row_index [expr {$base_row + $k / $slice_columns}]
        set column [expr {$first_column + $k % $slice_columns}]
        set row [channel_row $row_index $sram $side]
        if {$row eq ""} {
            error "no channel row at row $row_index beside [$sram getName]"
        }
        set row_box [$row getBBox]
        set width [[$inst getMaster] getWidth]
        if {$side eq "west"} {
            set x [expr {[$row_box xMin] + $tap_width + $column * $column_pitch}]
        } else {
            set x [expr {[$row_box xMax] - $tap_width - ($column + 1) * $column_pitch + ($column_pitch - $width)}]
        }
        set y [$row_box yMin]
        dict for {other_y spans} $occupied {
            if {$other_y != $y} {
                continue
            }
            foreach span $spans {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    error "[$inst getName] would overlap a placed cell at ($x, $y)"
                }
            }
        }
        dict lappend occupied $y [list $x [expr {$x + $width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend placed_slices [list [$inst getName] $x $y [$row getOrient]]
    }
}

# Returns the bits from first to last as a list of {index inst}, renumbered from 0.
proc bit_range {bits first last} {
    set result {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend result [expr {$bit - $first}] [dict get $bits $bit]
    }
    return $result
}

# PLACEMENT
# RD stands beside rdata_out, SUM beside wdata_in, and FWD1 and FWD2 in the
# next columns out from SUM. Bits 63:0 ({y, x}) belong to the low SRAM on the
# west side of the channel, bits 95:64 (z) to the high SRAM on the east side.
set placed_slices {}
set srams [dict create]
foreach inst [$block getInsts] {
    if {[regexp $sram_low_pattern [$inst getName] -> bank]} {
        dict set srams $bank low $inst
    } elseif {[regexp $sram_high_pattern [$inst getName] -> bank]} {
        dict set srams $bank high $inst
    }
}
set register_columns [dict create rd_data_reg 0 sum_reg 0 fwd1_reg $slice_columns fwd2_reg [expr {2 * $slice_columns}]]
set register_pins [dict create rd_data_reg {rdata_out[0]} sum_reg {wdata_in[0]} fwd1_reg {wdata_in[0]} fwd2_reg {wdata_in[0]}]
dict for {bank registers} $slice_bits {
    set low [dict get $srams $bank low]
    set high [dict get $srams $bank high]
    foreach register $slice_registers {
        set bits [dict get $registers $register]
        set pin [dict get $register_pins $register]
        set column [dict get $register_columns $register]
        place_slice [bit_range $bits 0 63] $low $pin $column west
        place_slice [bit_range $bits 64 95] $high $pin $column east
    }
}

# SLICE LIST
set list_file [open $output_dir/slices.txt w]
foreach entry $placed_slices {
    lassign $entry name x y orient
    puts $list_file [format "%s %.3f %.3f %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
close $list_file
puts "slices: [llength $placed_slices] registers fixed, column pitch [expr {double($column_pitch) / $dbu}] um"

write_db $output_dir/fre_slices.odb
write_def $output_dir/fre_slices.def
