set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FRE_INPUT)

# Supply rails and straps would hide the cells, so they are left out.
set resolution [expr {[info exists ::env(FRE_IMAGE_RESOLUTION)] ? $::env(FRE_IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/* false} $::env(FRE_IMAGE)
