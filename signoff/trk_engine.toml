include = "signoff/trk_engine.limits.toml"
design = "designs/trk_engine.json"

[files]
synth = "build/flow/trk_engine/synth/trk_engine.v"
def = "build/flow/trk_engine/final/trk_engine.def"
gds = "build/flow/trk_engine/final/trk_engine.gds"

# func holds the memory BIST select at 0 on top of the flow's own constraints (bist_select.sdc)
[[mode]]
name = "func"
sdc = ["constraints/trk_engine/func.sdc", "constraints/trk_engine/bist_select.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_engine/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/trk_engine/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
names = ["ld_length*", "ld_overlap[*"]
reason = "the dealer applies the slice length and end overlap to the words it sends, and the engine takes the whole slice descriptor at its port, so these two fields are not read inside"

# engine boundary: 40% of the period inside the engine, 60% left to the top
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_2"
load_ff = 20
