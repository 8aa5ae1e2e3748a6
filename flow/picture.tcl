set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FRE_INPUT)

# Supply rails and straps would hide the cells, so they are left out.
save_image -resolution 0.1 -display_option {Nets/* false} $::env(FRE_IMAGE)
