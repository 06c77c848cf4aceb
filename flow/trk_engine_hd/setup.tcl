# HD engine set-up

source flow/trk_engine/setup.tcl

# Memories and their keep-outs
# Three 2P 512x32 hit stores (u_store1 to u_store3) and two 1P 512x64 candidate banks
# (u_candidates0 and u_candidates1). Rows stay 6 um clear of every macro, as in the standard engine.
set ::engine_hit_store_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ::engine_candidate_master RM_IHPSG13_1P_512x64_c2_bm_bist
set ::engine_candidate_banks 2
set ::engine_macro_halo 6.0
