# ADMISSION BUDGET

# Synthesis and placement only, read after fre_func.sdc. The admission loop ends at the front end's flops (skid
# pointers, steering register, tracker state) and gets 600 ps at placement, because the clock tree and the
# post-tree repair take margin from it later. Sign-off times fre_func.sdc alone. A speed grade sets its own budget
# in FRE_ADMISSION_BUDGET, the same share of its period.
if {[info exists ::env(FRE_ADMISSION_BUDGET)]} {
    set admission_budget $::env(FRE_ADMISSION_BUDGET)
} else {
    set admission_budget 600
}
set admission_ends [get_cells {u_admission.* u_input0.* u_input1.* u_tracker.*}]
set_max_delay $admission_budget -from [all_registers] -to $admission_ends
