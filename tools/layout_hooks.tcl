# HOLD REPAIR
# laypnr pads hold endpoints that already meet the margin, for coupling and
# variation, up to 0.6% of the cell area (RSZ-9495). The flow repairs to its
# own margins and leaves what extraction shows to the ECO stage, so the repair
# keeps nothing in hand at endpoints that meet the margin.
proc hold_repair_options {} {
    return {-hold_missed_only}
}

# ECO REPAIR
# On the routed design no cell may move for shorter wires or off sagging
# rails: only the cells that the repair adds or resizes are placed again.
proc eco_repair_options {} {
    return {-skip_cell_moves}
}
