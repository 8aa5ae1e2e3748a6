set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES

# Slow corner only. The first library sets the units (ps, fF), so the register file comes last.
foreach liberty $env(SYNTH_LIBS) {
    read_liberty $liberty
}
read_lef {*}$env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)

# Margin for the clock tree and repair that the layout adds, as figures of the layout estimate.
if {$env(SYNTH_FIGURES) ne ""} {
    set_layout_estimate -figures $env(SYNTH_FIGURES)
}

# DESIGN

set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_SOURCES)

# Registers keep their names and polarity, so the layout finds them and the checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc
}

# SYNTHESIS

synthesize -stages $out/stages

# REPORTS

write_netlist $out/${top}_synth.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
