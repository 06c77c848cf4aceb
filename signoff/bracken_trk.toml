include = "signoff/bracken_trk.limits.toml"
design = "design.json"

[files]
synth = "build/flow/bracken_trk/synth/bracken_trk.v"
def = "build/flow/bracken_trk/final/bracken_trk.def"
gds = "build/flow/bracken_trk/final/bracken_trk.gds"

[[mode]]
name = "func"
sdc = ["constraints/bracken_trk/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bracken_trk/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bracken_trk/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "trk_engine"
lef = "build/flow/trk_engine/views/slow/trk_engine.lef"
gds = "build/flow/trk_engine/final/trk_engine.gds"
lib = { slow = "build/flow/trk_engine/views/slow/trk_engine_slow.lib", typical = "build/flow/trk_engine/views/typ/trk_engine_typ.lib", fast = "build/flow/trk_engine/views/fast/trk_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[power]
mode = "func"
