kind = "block"
kit = "asap7"
cells = 44000  # twice the 22,000-cell estimate

[limits]
ir_drop_pct = 1.0  # the partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power at 1 GHz, the specification's figures
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeram7_256x32 = 0.6, fakeram7_64x28 = 0.6 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# partition outline at RTL freeze, 155.74 x 97.20 um at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 15140
