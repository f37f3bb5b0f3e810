# lsu_part: the partition's limits from the specification

kind = "block"
kit  = "asap7"

# planned size ceiling, twice the 26,000-cell estimate
cells = 52000

[timing]
max_delay_ns = 0.892

# shift first, since the first matching entry binds
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "capture", "bist"]
period_ns      = 0.892
uncertainty_ns = [0.008, 0.027]

# 1.0% share of the 3% drop at 1.25 times the load
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: the partition at 53% utilization
[[goal]]
figure = "die_area_um2"
max    = 23400
