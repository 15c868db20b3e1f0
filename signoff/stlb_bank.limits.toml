# Bank partition of Jekabpils-STLB: the specification's limits.
# Port budgets of the partition follow from the top's floorplan and stay in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
# the 3% static drop is shared with the top, which takes 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline, fixed at RTL freeze: the synthesized cells and four ways at 54% starting utilization
[[goal]]
figure = "die_width_um"
min = 161.45
max = 161.47

[[goal]]
figure = "die_height_um"
min = 107.45
max = 107.47

[[goal]]
figure = "die_area_um2"
max = 17351
