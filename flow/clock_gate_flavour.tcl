# CLOCK GATE FLAVOUR
# Swaps each clock gate to its twin of the flavour that the settings name;
# the twins share footprint and pins.
set swapped_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(ICGx\w+)_ASAP7_75t_(\w+)$} $cell -> gate vt] || $vt eq $clock_gate_flavour} {
        continue
    }
    set twin [[ord::get_db] findMaster ${gate}_ASAP7_75t_$clock_gate_flavour]
    if {$twin eq "NULL"} {
        error "no $clock_gate_flavour twin of $cell"
    }
    $inst swapMaster $twin
    incr swapped_gates
}
puts "clock gate flavour: $swapped_gates gates to $clock_gate_flavour"
