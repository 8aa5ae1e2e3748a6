# ECO 3
# Read after settings.tcl and settings_route.tcl. The part is laid out anew
# at 1.125 GHz with release 1.2's settings, and takes the place of release
# 1.6 in the node.

# PINS
# Pin for pin with release 1.3, whose pins releases 1.5 and 1.6 kept: every
# signal pin where its final layout has it, from the committed pin reference.
set pin_source_def constraints/fre_pins.def

# CLOCK TREE
# The node balances its tree to release 1.3's mean insertion delay at the
# registers (ps, run r8), which releases 1.5 and 1.6 kept within 0.24 ps.
# Buffers go between each clock port and its root only while they bring the
# larger of the two corners' gaps down.
set clock_insertion_targets {clk {ss 281.3 ff 151.3} cfg_clk {ss 157.0 ff 83.6}}
set clock_insertion_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_insertion_offset 1.0              ;# um inside the port's edge
set clock_insertion_max_buffers 8
