# bracken_trk_hd: limits from the Bracken-TRK-HD specification
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic: about 14,500 instances, with room for synthesis settings
cells = 29000

# share of the 2% static drop at 1.25 times peak power, restated at workload power
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

[[timing.clock]]
name = ["link_clk"]
modes = ["func", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["s1_data*", "s1_valid", "s2_data*", "s2_valid", "s3_data*", "s3_valid"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["trk_data*", "trk_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]

# ready, configuration and test ports: 45% of their clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 20

# block slice interval: a quarter of the engine's slice time
[[goal]]
figure = "slice_interval_margin"
value = "(1700 + 3072 / bench_fit_lanes) / 4 - bench_slice_interval"
min = 0

# last hit in to last track out, without contention
[[goal]]
figure = "track_latency_margin"
value = "1800 + 3072 / bench_fit_lanes - bench_track_latency"
min = 0
