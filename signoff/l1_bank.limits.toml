kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 8.0, fakeram7_64x28 = 1.5 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Partition outline at the specification's 53% utilization, from the areas
# measured at RTL freeze (standard cells, taps and the twelve memories:
# about 14,640 um2 over a core about 1.5% smaller than the die). The window
# spans about 52% to 54%.
[[goal]]
figure = "die_area_um2"
min = 27500
max = 28600
