# CLOCKS

# The core period is 888.889 ps (1.125 GHz); a speed grade sets its own in FRE_CLK_PERIOD. Every other figure in
# this file stays in absolute time, since the delays outside the block do not scale with the clock.
if {[info exists ::env(FRE_CLK_PERIOD)]} {
    set clk_period $::env(FRE_CLK_PERIOD)
} else {
    set clk_period 888.889
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so its own arcs carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE

# Functional mode: scan shift is off, so the scan multiplexers and the clock gates' test pins stay functional.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# PAIR-RESULT PORTS

set pair_inputs [get_ports {pr0_valid pr0_slot_i* pr0_slot_j* pr0_force_* pr0_tile_end
                            pr1_valid pr1_slot_i* pr1_slot_j* pr1_force_* pr1_tile_end}]
set pair_outputs [get_ports {pr0_ready pr1_ready}]
set_input_delay {*}$core_clock -max 355 $pair_inputs
set_input_delay {*}$core_clock -min 0 $pair_inputs
set_output_delay {*}$core_clock -max 355 $pair_outputs
set_output_delay {*}$core_clock -min 0 $pair_outputs

# PACKET PORT

set packet_inputs [get_ports pkt_ready]
set packet_outputs [get_ports {pkt_valid pkt_data*}]
set_input_delay {*}$core_clock -max 445 $packet_inputs
set_input_delay {*}$core_clock -min 0 $packet_inputs
set_output_delay {*}$core_clock -max 445 $packet_outputs
set_output_delay {*}$core_clock -min 0 $packet_outputs

# REGISTER PORT

set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$config_clock -max 2000 $register_inputs
set_input_delay {*}$config_clock -min 0 $register_inputs
set_output_delay {*}$config_clock -max 2000 $register_outputs
set_output_delay {*}$config_clock -min 0 $register_outputs

# SCAN PORTS

# Chains 0 to 14 hold core flops and chain 15 configuration flops, so each end is timed on its own clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 178 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 178 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$config_clock -max 800 [get_ports {scan_in[15]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config_clock -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[15]}]

# RESETS

# rst_n is asynchronous and reaches only the core reset synchronizer, so its arrival is bounded by one core period
# and its hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous: the synchronizer takes any arrival time, so there is no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and reaches only the configuration reset synchronizer, so its arrival is bounded by
# one configuration period and its hold is not checked.
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n is asynchronous: the synchronizer takes any arrival time, so there is no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK DOMAIN CROSSINGS

# The configuration bundle and the counter-read request reach clk only through two-flop synchronizers or as data
# held stable by a four-phase handshake, so the delay is bounded to one core period without clock latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# cfg_clk and clk are asynchronous: a hold check between them has no meaning for synchronized or held data.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Status bits, the counter snapshot and the handshake acknowledges reach cfg_clk only through two-flop synchronizers
# or as data held stable by a four-phase handshake, so the delay is bounded to one core period without clock latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# clk and cfg_clk are asynchronous: a hold check between them has no meaning for synchronized or held data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
