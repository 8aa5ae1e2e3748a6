set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set sdc_files $::env(FRE_SDC)
set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports
set timing_report $output_dir/reports/detailed_route_timing.rpt
set clock_report $output_dir/reports/route_clocks.rpt
file delete $timing_report $clock_report

# DESIGN
source $flow_dir/corners.tcl
read_db $::env(FRE_INPUT)
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max

# DETAILED ROUTE
set drc_report $output_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# The database is written ahead of extraction, which drops the router's patches.
write_db $output_dir/fre_route.odb
write_def $output_dir/fre_route.def

# EXTRACTION
set spef $output_dir/fre_route.spef
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# REPORTS
report_corner_timing "extracted" $timing_report
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1 \
        > $output_dir/reports/route_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1 \
        > $output_dir/reports/route_hold_$corner.rpt
    report_clock_skew -scenes $corner >> $clock_report
}

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set wire_length 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength]}]
    }
}
set summary [format "router violations %d\nsignal wire length %.0f um" $violations [expr {double($wire_length) / $dbu}]]
puts $summary
set channel [open $output_dir/reports/route_summary.rpt w]
puts $channel $summary
close $channel
