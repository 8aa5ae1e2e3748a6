# ADMISSION BUDGET

# Synthesis and placement only, read after fre_func.sdc. The admission loop ends at the front end's flops (skid
# pointers, steering register, tracker state) and gets 600 ps at placement, because the clock tree and the
# post-tree repair take margin from it later. Sign-off times fre_func.sdc alone.
set admission_ends [get_cells {u_admission.* u_input0.* u_input1.* u_tracker.*}]
set_max_delay 600 -from [all_registers] -to $admission_ends
