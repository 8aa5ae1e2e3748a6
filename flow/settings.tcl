# DESIGN
set top_module fre

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef]

set liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $platform_dir/lib/NLDM/fakeregfile_128x64.lib

set site_name asap7sc7p5t
set row_height 0.27
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_R

# FLOORPLAN
# The outline follows the routed design at QUEUE_DEPTH 16 with the scan
# chains ordered by leaf clock net (run r6): about 8,465 um2 of cells with
# the scan swap, taps, clock tree, port and hold buffers. With 8,480 um2 and
# the eight SRAMs, 56% of a core about 1.5 times as high as it is wide gives
# 113.184 x 168.48 um.
set target_utilization 0.56
set core_aspect 1.5
set placed_cell_area 8480.0                 ;# um2
set sram_area [expr {8 * 8.36 * 33.6}]
set core_margin 2.16                        ;# 8 rows, 40 sites

# Width snaps to 0.432 um (sites and M5 tracks), height to 2.16 um (rows
# and M4 tracks), so that the SRAM grid below lines up with the core edge.
# The height is rounded down, which keeps the utilization at the target or
# above it.
set core_area [expr {($placed_cell_area + $sram_area) / $target_utilization}]
set core_width [expr {0.432 * round(sqrt($core_area / $core_aspect) / 0.432)}]
set core_height [expr {2.16 * floor($core_width * $core_aspect / 2.16)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# BANK TILES
set sram_master fakeregfile_128x64
set sram_low_pattern {^u_bank([0-9])\..*u_sram_low\.u_macro$}
set sram_high_pattern {^u_bank([0-9])\..*u_sram_high\.u_macro$}
set sram_low_orientation MY                 ;# pins face east, into the channel
set sram_high_orientation R0                ;# pins face west, into the channel
set bank_count 4
set macro_grid_x 0.432                      ;# sites and M5 tracks
set macro_grid_y 2.16                       ;# rows and M4 tracks
set tile_channel 21.88                      ;# between the two SRAMs of a tile
set tile_pitch 34.56
set tile_stack_height [expr {($bank_count - 1) * $tile_pitch + 33.6}]
# The west band holds the pair inputs and admission, which draw about twice
# the cells of the packet side (rows 63% full west of a centred column
# and 33% east of it, run r4). The column stands east of centre, and the
# stack near the north edge, which has no pins, so that the free rows lie
# where the logic is.
set tile_west_share 0.8
set tile_south_share 0.9
set tile_bottom [expr {$macro_grid_y * round($tile_south_share * ($core_height - $tile_stack_height) / $macro_grid_y)}]
set macro_halo 1.08

# PINS
set pins_west {pr0_* pr1_*}
set pins_east {pkt_*}
set pins_south {csr_* clk cfg_clk rst_n cfg_rst_n scan_*}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_corner_keepout 4.32

# ROUTING LAYERS
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7
set signal_layer_limit M7                   ;# nothing but supply above it

# POWER GRID
set power_net VDD
set ground_net VSS
set supply_pin_layer M9
set power_layers {M1 M2 M5 M6 M7 M8 M9}

# SCAN
set scan_chain_count 16
set scan_cfg_chain 15
set core_clock_port clk
set cfg_clock_port cfg_clk
set reset_ports {rst_n cfg_rst_n}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_flop_pattern {^SDFH}

# SLICES
set slice_registers {rd_data_reg sum_reg fwd1_reg fwd2_reg}
set slice_columns 2                         ;# per register and SRAM

# PLACEMENT
set place_density 0.64
set admission_registers {u_admission.* u_input*.* u_bank*.u_queue.free_count*}

# A new run's own settings (a speed grade's, ECO 3's) come after these.
if {[info exists ::env(FRE_RUN_SETTINGS)]} {
    source $::env(FRE_RUN_SETTINGS)
}
