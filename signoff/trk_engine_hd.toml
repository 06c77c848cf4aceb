include = "signoff/trk_engine_hd.limits.toml"
design = "designs/trk_engine_hd.json"

[files]
synth = "build/flow/trk_engine_hd/synth/trk_engine_hd.v"
def = "build/flow/trk_engine_hd/final/trk_engine_hd.def"
gds = "build/flow/trk_engine_hd/final/trk_engine_hd.gds"

# func holds the memory BIST select at 0 on top of the flow's own constraints (bist_select.sdc)
[[mode]]
name = "func"
sdc = ["constraints/trk_engine_hd/func.sdc", "constraints/trk_engine_hd/bist_select.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_engine_hd/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/trk_engine_hd/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[power]
mode = "func"

[[allow]]
what = "unread_input"
names = ["ld_overlap[*"]
reason = "the dealer applies the end overlap V(n) to the words it sends; the engine tells a kept overlap hit's boundary by its relative time against the slice length and the previous overlap (ld_length, ld_overlap_prev), so V(n) itself is not read inside"

# engine boundary: 40% of the period inside the engine, 60% left to the top
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_2"
load_ff = 20
