set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set netlist $::env(FRE_NETLIST)
set sdc_files $::env(FRE_SDC)
set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach liberty $liberty_files {
    read_liberty $liberty
}

# NETLIST AND CONSTRAINTS
read_verilog $netlist
link_design $top_module
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
set_dont_use $dont_use_cells

# OUTLINE
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
# A speed grade takes its pins from the release that it replaces.
if {[info exists pin_source_def]} {
    source $flow_dir/pins_copy.tcl
} else {
    source $flow_dir/pins.tcl
}

# TAPS
# The platform's tap script reads its settings from the environment.
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl
# A speed grade may take its clock gates in another flavour.
if {[info exists clock_gate_flavour]} {
    source $flow_dir/clock_gate_flavour.tcl
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max

# REPORTS
file mkdir $output_dir/reports
report_design_area
report_design_area > $output_dir/reports/floorplan_area.rpt
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"

write_db $output_dir/fre_floorplan.odb
write_def $output_dir/fre_floorplan.def
