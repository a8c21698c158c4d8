# Chiredzi-TOU lookup bank partition: the specification's limits
kind = "block"
kit  = "asap7"

# Planned size is 20,000 cells
cells = 40000

[limits]
# 3% per core rail, 1% of it in the partition
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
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

# Outline of the mended RTL at 53% starting utilization: 109.5 x 91.3 um
# (9,989.1 um2 for 32,466 synthesised cells in run F8)

[[goal]]
figure = "die_area_um2"
max    = 10000
