set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_route.tcl

set output_dir $::env(FRE_OUTPUT)
set threads [expr {[info exists ::env(FRE_THREADS)] ? $::env(FRE_THREADS) : 4}]
set_thread_count $threads
file mkdir $output_dir/reports

# DESIGN
# Typical libraries serve the power figures of the drop analysis.
foreach liberty $liberty_files {
    read_liberty [string map {_SS_ _TT_} $liberty]
}
read_db $::env(FRE_INPUT)

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
}

# OUTPUTS
write_db $output_dir/fre_final.odb
write_def $output_dir/fre.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $output_dir/fre_final.v

# DROP ANALYSIS
foreach {layer resistance} $supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net [list $power_net $ground_net] {
    analyze_power_grid -net $net -error_file $output_dir/reports/grid_$net.rpt
}

# REPORTS
report_design_area
report_design_area > $output_dir/reports/final_area.rpt
