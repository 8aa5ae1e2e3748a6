# VIEWS
set trial_top trial
set trial_master fre
set trial_views_dir $::env(FRE_TRIAL_VIEWS)
set trial_lef $trial_views_dir/fre.lef
set trial_liberty $trial_views_dir/fre_ss.lib

# PLACEMENT GRID
# The block's M8 and M9 supply straps repeat every 10.8 um, which is also a
# whole number of sites and M5 tracks, so R0 origins lie on multiples of
# 10.8 um. The M5 tracks start 0.012 um in and the block is 2448 M5 pitches
# (117.504 um) wide, so MY origins lie 2.808 um off, which puts the mirrored
# straps on the same top grid. In y, 43.2 um is the least common step of the
# strap period and of the 8.64 um row pairs and M4 and M6 tracks.
set trial_grid_x 10.8
set trial_grid_y 43.2
set trial_grid_offset_x {R0 0.0 MY 2.808}
set trial_block_row_origin $core_margin     ;# first row of the block, orientation N

# FLOOR
# Four copies side by side and mirrored in turn, so that facing edges carry
# the same ports: the pair ports in the outer channels, the packet ports in
# the middle one and at the die edges.
set trial_instances {u_fre0 MY u_fre1 R0 u_fre2 MY u_fre3 R0}
set trial_margin_x 20.0
set trial_margin_y 20.0
set trial_channel 20.0                      ;# between copies, before the origin is snapped
set trial_core_margin 2.16
set trial_row_halo 1.08

# PINS
set trial_pin_layers_horizontal {M4 M6}
set trial_pin_layers_vertical {M5 M7}
set trial_pin_corner_keepout 4.32

# SUPPLY
# One M8 and M9 grid over the whole floor at the block's strap pitch and
# width, so that over each copy the top straps lie on its supply pins. The
# offsets are the first strap centres, in x for M9 and in y for M8.
set trial_strap_width 1.6
set trial_strap_pitch 10.8                  ;# per net
set trial_strap_offsets [list $power_net 0.756 $ground_net 6.156]
set trial_via_cut_pitch 0.114
