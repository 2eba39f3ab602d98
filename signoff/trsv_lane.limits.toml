# Norham-TRSV lane limits

kind = "block"
kit = "asap7"

# twice the planned 26,000 cells
cells = 52000

# lane share of the 2.5% static drop a rail; the tile takes 1.5%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power assumed for the drop analysis
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at 53% starting utilization, 197.856 x 88.56 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 17523
