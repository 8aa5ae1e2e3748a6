# BANK TILES
# Bank 0 is at the bottom and bank 3 at the top. In each tile the low SRAM
# stands west of the channel and the high SRAM east of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_x0 [expr {double([$core_box xMin]) / $dbu}]
set core_y0 [expr {double([$core_box yMin]) / $dbu}]

set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_cell getWidth]) / $dbu}]
set tile_width [expr {2 * $sram_width + $tile_channel}]
set tile_x [expr {$macro_grid_x * round(($core_x0 + $tile_west_share * ($core_width - $tile_width)) / $macro_grid_x)}]
set tile_y [expr {$core_y0 + $tile_bottom}]

set placed_srams 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $sram_low_pattern $name -> bank]} {
        set x $tile_x
        set orientation $sram_low_orientation
    } elseif {[regexp $sram_high_pattern $name -> bank]} {
        set x [expr {$tile_x + $sram_width + $tile_channel}]
        set orientation $sram_high_orientation
    } else {
        continue
    }
    set y [expr {$tile_y + $bank * $tile_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    incr placed_srams
}
if {$placed_srams != 2 * $bank_count} {
    error "found $placed_srams SRAMs for $bank_count bank tiles"
}
