# HD engine set-up

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

flow_read_libraries
flow_read_design trk_engine_hd
flow_read_constraints

# Cells that no step may pick, as in the standard engine
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# Settings of the router's own for every stage (tools' hook)
flow_tool_settings

# Route signals up to Metal5, below the engine's TopMetal1 supply
proc engine_routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
if {[info exists ::env(INPUT_DB)]} {
  engine_routing_layers
}

# Memories and their keep-outs
# Three 2P 512x32 hit stores (u_store1 to u_store3) and two 1P 512x64 candidate banks
# (u_candidates0 and u_candidates1). Rows stay 6 um clear of every macro, as in the standard engine,
# whose strips of the same kind routed clean back to back.
set ::engine_hit_store_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ::engine_candidate_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::engine_candidate_banks 2
set ::engine_macro_halo 6.0
