kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# CLOCKS

# The 1.25 GHz speed grade differs from the 1.125 GHz part in the core
# clock alone. The port budgets stay in absolute time, since the delays of
# the pipelines and the network interface outside the block do not scale
# with the clock.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS

[[timing.port]]
name = "pr*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# GOALS

[[goal]]
figure = "bench_sustained_pairs_per_cycle"
min = 1.6

# OUTLINE
# The die of the 1.125 GHz part, 117.504 x 172.8 um, so that the speed
# grade takes the same place in the node.

[[goal]]
figure = "die_area_um2"
max = 20305
