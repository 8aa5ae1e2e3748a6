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

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.88889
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
# Fixed at RTL freeze at 120.096 x 177.12 um; release 1.1 brought it to
# 117.504 x 172.8 um, for 56% utilization at about 3:2.

[[goal]]
figure = "die_area_um2"
max = 20305
