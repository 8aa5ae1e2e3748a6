set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl
source $::env(FRE_LAYOUT_HOOKS)

set sdc_files $::env(FRE_SDC)
set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports
set timing_report $output_dir/reports/global_route_timing.rpt
file delete $timing_report

# DESIGN
source $flow_dir/corners.tcl
read_db $::env(FRE_INPUT)
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $routing_adjustment

# SRAM PIN KEEP-OUTS
# The pins of the SRAMs that face west lie right on an M5 track, and the
# router then takes each of them up to M5 on that one track, where they
# short. A narrow M5 obstruction over every SRAM pin column makes the wires
# leave on M4, as they do at the SRAMs that face east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_layer [[[ord::get_db] getTech] findLayer $sram_pin_keepout_layer]
set half_width [expr {round($sram_pin_keepout_half_width * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set column [[[$inst findITerm [lindex $sram_clock_pins 0]] getBBox] xCenter]
        set box [$inst getBBox]
        odb::dbObstruction_create $block $keepout_layer [expr {$column - $half_width}] [$box yMin] \
            [expr {$column + $half_width}] [$box yMax]
    }
}

# GLOBAL ROUTE
# Any overflow left stops the stage with an error, so that detailed routing
# never starts on a congested design.
global_route -congestion_report_file $output_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing "after global route" $timing_report

# REPAIR
# The scan enable tree is repaired with the rest, its case lifted as at
# placement. Extraction reads slews up to a tenth above these estimates.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired to the margin with nothing padded beyond it: the ECO
# stage repairs what extraction then shows.
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
global_route -end_incremental
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_corner_timing "after repair" $timing_report
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 \
        > $output_dir/reports/global_route_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 \
        > $output_dir/reports/global_route_hold_$corner.rpt
}
report_design_area
report_design_area > $output_dir/reports/global_route_area.rpt

write_db $output_dir/fre_global_route.odb
write_def $output_dir/fre_global_route.def
write_guides $output_dir/fre_global_route.guide
