# The third copy moves two sites to the right, which keeps it on the sites but
# takes its M5 pins off the top's tracks. The fourth moves one 0.432 um step,
# which keeps its pins on the tracks and its rows on the sites but takes its
# supply straps off the top grid.
dict set trial_origins u_fre2 x [expr {[dict get $trial_origins u_fre2 x] + 108}]
dict set trial_origins u_fre3 x [expr {[dict get $trial_origins u_fre3 x] + 432}]
