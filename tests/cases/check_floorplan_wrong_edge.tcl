source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

# csr_ack stands on the south edge with the rest of the register port, so
# the check must fail when these settings expect it on the east edge.
set pins_east [linsert $pins_east 0 csr_ack]
