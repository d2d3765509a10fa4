# Iriomote-MMU, flat block at the 1.0 GHz core grade: limits from the requirements
kind  = "block"
kit   = "asap7"
cells = 104000                       # ceiling: twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer        = "M7"              # M8 and M9 belong to the chip's power
top_supply_layer = "M7"

# Clocks, by mode

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.0                 # 1.0 GHz grade (the base grade is 900 MHz)
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["clk_noc"]
modes          = ["func"]
period_ns      = 1.0                 # 1.0 GHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["clk_noc"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, by interface

[[timing.port]]
name      = ["xl_*"]                 # translation ports, south
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["axi_*"]                # AXI4 read port, north
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["cfg_*"]                # configuration link and fault interrupt, east
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name       = ["scan_*"]              # scan ports seen from the functional clock
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = ["*"]                   # every port during scan shift
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and hit latency, from the bench's workload run

[[goal]]
figure = "bench_hit_translations_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max    = 4

# Outline frozen at RTL freeze: 308.502 x 123.390 um, W = 2.5 H at 52%

[[goal]]
figure = "die_area_um2"
max    = 38067
