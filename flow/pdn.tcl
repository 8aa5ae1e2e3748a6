# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# M8 and M9 carry nothing but supply, and the M9 straps are the block's
# supply pins. Their straps stand 5.4 um apart, VSS and VDD in turn, with
# the first centre 6.156 um from the die's edge. A copy mirrored about the y
# axis then lands on the same top grid as an unmirrored one, at an origin
# 2.808 um further on the 10.8 um period, which is also the step between the
# two orientations' placement grids.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.996
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.996

# Default via arrays between M6 and M9 break the cut spacing of the kit's
# rule deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are M4 stripes across the macro, reached from the
# M5 straps that pass over it.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
