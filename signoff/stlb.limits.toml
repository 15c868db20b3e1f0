# Top level of Jekabpils-STLB: the specification's limits.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
# the 3% static drop is shared with the banks, which take 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.5
fakeram7_64x256 = 3.0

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

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Lookup and response, west edge
[[timing.port]]
name = ["lkp_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Walker, north edge
[[timing.port]]
name = ["walk_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.61]
load_ff = 10.0

# Invalidation, north edge
[[timing.port]]
name = ["inv_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.61]
load_ff = 10.0

# APB, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 0.9

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_vmid_flush_cycles"
max = 300

# Outline, fixed at RTL freeze: 2:1 along the load-store unit, its height set by the
# bank column (four bank dies at 54% starting utilization, three 10 um channels and two 10 um edge gaps)
[[goal]]
figure = "die_width_um"
min = 241.10
max = 241.12

[[goal]]
figure = "die_height_um"
min = 482.21
max = 482.23

[[goal]]
figure = "die_area_um2"
max = 116269
