set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set sdc_files $::env(FRE_SDC)
set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports

# DESIGN
foreach liberty $liberty_files {
    read_liberty $liberty
}
read_db $::env(FRE_INPUT)
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max

# GLOBAL PLACEMENT
# The placer's own repair passes buffer at 30% and 18% overflow, before the
# cells have settled. They are dropped, and repair_design below buffers on the
# final placement, which left 2,485 repair buffers in run r6 against 4,034.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

source $flow_dir/scan_stitch.tcl

# REPAIR
# The functional constraints hold scan_en at 0, which would keep its net
# from being buffered. The case is lifted for the repair only.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# FLOW CHECKS
# Stop on an unconstrained port or endpoint. The raw resets are the only
# exception: they are asynchronous, carry no input delay, and the SDC bounds
# them and the first stages of their synchronizers with set_max_delay alone.
sta::with_output_to_variable setup_report { check_setup -verbose }
set unconstrained {}
foreach line [split $setup_report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {![regexp {^(rst_n|cfg_rst_n|u_(core|cfg)_reset_sync\.stage1_reg\S*/D)$} $name]} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained] > 0} {
    error "unconstrained: [lrange $unconstrained 0 19]"
}

# Stop on a supply net in pieces.
foreach net [list $power_net $ground_net] {
    if {![check_power_grid -net $net]} {
        error "supply net $net is not connected throughout"
    }
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $output_dir/reports/place_timing.rpt
report_tns >> $output_dir/reports/place_timing.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $output_dir/reports/place_worst_path.rpt
set admission [get_cells -quiet $admission_registers]
if {[llength $admission] == 0} {
    puts "WARNING: no admission registers match $admission_registers"
} else {
    report_checks -path_delay max -from [all_registers] -to $admission -group_path_count 5 -digits 1 \
        > $output_dir/reports/place_admission.rpt
}
report_design_area
report_design_area > $output_dir/reports/place_area.rpt

write_db $output_dir/fre_place.odb
write_def $output_dir/fre_place.def
