# LIBRARIES BY CORNER
define_corners {*}$corners
foreach corner $corners {
    foreach liberty [dict get $corner_liberty_files $corner] {
        read_liberty -corner $corner $liberty
    }
}

# Prints setup and hold WNS and TNS in ps for each corner, and appends them to a report.
proc report_corner_timing {title report} {
    set lines [list $title [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set row [list $corner]
        foreach side {max min} {
            set worst [sta::worst_slack_scene $scene $side]
            set total [sta::total_negative_slack_scene_cmd $scene $side]
            lappend row [expr {abs($worst) > 1.0 ? "-" : [format %.1f [expr {1e12 * $worst}]]}] \
                [format %.1f [expr {1e12 * $total}]]
        }
        lappend lines [format "%-6s %10s %12s %10s %12s" {*}$row]
    }
    set text [join $lines \n]
    puts $text
    set channel [open $report a]
    puts $channel "$text\n"
    close $channel
}
