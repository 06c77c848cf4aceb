# Top routing

source flow/bracken_trk/setup.tcl
flow_constraints_after_tree

# Protect the nets that cross the engines' edges before routing
flow_protect_block_pins trk_engine sg13g2_antennanp
flow_connect_supplies
detailed_placement

# Give Metal2 room beside the dense cell rows
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally and repair on the routes
global_route -congestion_iterations 50
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30

# Fill, decap cells first, then route in detail
flow_fill
flow_connect_supplies
detailed_route -output_drc $::env(RESULTS_DIR)/route.drc -verbose 0

flow_check_supplies
spare_check
write_verilog $::env(RESULTS_DIR)/route.v
flow_save route

# Extract the routed parasitics and report timing on them
# The database is saved first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/route.spef
flow_report_timing route
