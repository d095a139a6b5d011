# Monteria-MXU tile: 1.1 GHz speed grade, limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                     # ceiling: twice the 20,000-cell estimate

[limits]
ir_drop_pct = 1.0                 # the tile's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline of the 1.0 GHz grade (41.47 um by 131.76 um), kept so that the
# engine's floorplan and channels stay as they are
[[goal]]
figure = "die_area_um2"
max = 5470
