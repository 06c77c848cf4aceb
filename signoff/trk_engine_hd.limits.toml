# trk_engine_hd: limits from the Bracken-TRK-HD specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: about 38,000 instances at one lane, with room for synthesis settings
cells = 76000

# share of the 2% static drop at 1.25 times peak power, restated at workload power
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# slice time at HD design occupancy: 1,700 + 3,072/lanes cycles
[[goal]]
figure = "slice_cycles_margin"
value = "1700 + 3072 / bench_fit_lanes - bench_slice_cycles"
min = 0

[[goal]]
figure = "bench_fit_lanes"
min = 1
max = 3
