set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FRE_INPUT)

# Supply rails and straps would hide the cells, so they are left out. A
# routed design shows its signal and clock wires instead of its cells.
set resolution [expr {[info exists ::env(FRE_IMAGE_RESOLUTION)] ? $::env(FRE_IMAGE_RESOLUTION) : 0.1}]
if {[info exists ::env(FRE_IMAGE_WIRES)] && $::env(FRE_IMAGE_WIRES)} {
    save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Instances/StdCells/* false} $::env(FRE_IMAGE)
} else {
    save_image -resolution $resolution -display_option {Nets/* false} $::env(FRE_IMAGE)
}
