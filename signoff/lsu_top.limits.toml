# lsu_top: the top level's limits from the specification

kind = "block"
kit  = "asap7"

# planned size ceiling for the top's own logic, twice the 16,000-cell estimate
cells = 32000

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

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func", "capture", "bist"]
period_ns      = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name           = "tck"
modes          = ["func", "capture", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.600]

# every port in shift: 40% of the shift period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name      = "opi_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "l1r_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "l1q_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "wb_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = ["tms", "tdi", "tdo"]
modes      = ["func", "capture", "bist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = "scan_*"
modes      = ["func", "capture", "bist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# 2.0% share of the 3% drop at 1.25 times the load
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# load issue rate of a unit-stride wave, the L1 port's rate
[[goal]]
figure = "bench_load_b32_cycles_per_wave"
max    = 4.0

[[goal]]
figure = "bench_load_b64_cycles_per_wave"
max    = 8.0

[[goal]]
figure = "bench_load_b128_cycles_per_wave"
max    = 16.0

# south-edge sector to lane data, without contention
[[goal]]
figure = "bench_load_latency_cycles"
max    = 10

# outline at RTL freeze: 2:1, four partitions at 53% in one row over the band
[[goal]]
figure = "die_area_um2"
max    = 174500
