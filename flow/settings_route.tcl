# CORNERS
# Setup is repaired at the slow corner and hold at the slow and fast ones.
# The register file has one view, which serves both.
set corners {ss ff}
set corner_liberty_files [dict create \
    ss $liberty_files \
    ff [lmap liberty $liberty_files {string map {_SS_ _FF_} $liberty}]]

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# SRAM CLOCKS
set sram_clock_pins {rclk wclk}
set sram_clock_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set sram_clock_slew_limit 60.0              ;# ps at the slow corner, so that typical stays well inside it
set sram_clock_lead 40.0                    ;# ps ahead of the registers at the SRAM inputs, mean of the corners
set sram_clock_buffer_offset 1.0            ;# um from the pin edge into the channel

# PORT REGISTER CLOCKS
set port_clock_skip_ports {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_.*)$}
set port_clock_clocks {clk}                 ;# cfg_clk's port registers lie within 4.9 ps of each other (r6)
set port_clock_gate_pattern ICG*
set port_clock_gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set port_clock_tolerance 0.5                ;# ps that another net or size must gain to be taken

# TIMING REPAIR
set slew_margin 10                          ;# percent of each slew limit
set setup_margin 0.0                        ;# ps
set hold_margin 0.0                         ;# ps, with nothing padded beyond it (see the ECO stage)

# GLOBAL ROUTE
set routing_adjustment 0.25
set sram_pin_keepout_layer M5
set sram_pin_keepout_half_width 0.04       ;# um either side of the pin column
set rc_rules $platform_dir/rcx_patterns.rules

# FINISH
# Gaps take fill of the threshold voltage around them, so each flavour in use needs its own.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# The platform gives M8 and M9 no resistance, which stops drop analysis.
# These are the extraction rules' values.
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ECO ON THE ROUTED DESIGN
set eco_hold_margin 4.5                     ;# ps, derived in the plan from the stage-to-sign-off difference
set eco_setup_margin 6.1                    ;# ps, likewise
set eco_slew_margin $slew_margin            ;# percent of each slew limit
set eco_report_bound 40.0                   ;# ps: endpoint slacks under this are written for comparison
set eco_route_attempts 3                    ;# detailed routes in a round, counting the first
set eco_rounds 2

# A new run's own settings (a speed grade's, ECO 3's) come after these.
if {[info exists ::env(FRE_RUN_SETTINGS)]} {
    source $::env(FRE_RUN_SETTINGS)
}
