read_db $::env(FRE_INPUT)

# Taps and fillers carry no logic and stay out of the netlist.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FRE_NETLIST)
