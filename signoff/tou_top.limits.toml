# Chiredzi-TOU top level: the specification's limits
kind = "block"
kit  = "asap7"

# Planned size of the top's own logic is 11,000 cells
cells = 22000

[limits]
# 3% per core rail, 2% of it at the top; the sensor supply is held to 2%
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.tou_sensor = 0.35

[timing]
max_delay_ns = 1.176

# Clocks

[[timing.clock]]
name           = "core_clk*"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "ring_clk*"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

# Port budgets, functional mode

[[timing.port]]
name      = "l2_*"
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "disp_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "arr_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Port budgets, scan shift

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Throughput and snoop latency

[[goal]]
figure = "bench_tile_cycles"
max    = 64

[[goal]]
figure = "bench_max_snoop_cycles"
max    = 10

# The 2:1 outline around the mended partitions: about 421.6 x 210.8 um

[[goal]]
figure = "die_area_um2"
max    = 89000
