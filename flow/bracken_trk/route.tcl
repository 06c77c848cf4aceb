# Top routing

source flow/bracken_trk/setup.tcl
flow_constraints_after_tree

# Protect the nets that cross the engines' edges before routing
flow_protect_block_pins trk_engine sg13g2_antennanp
flow_connect_supplies
detailed_placement

# Give Metal2 room beside the dense cell rows, less than in the engine
# Every net between the north and south halves crosses the spine beside the track buffer's memory,
# upright on Metal2 and Metal4. With 0.65 on Metal2, as in the engine, one placement left 1,083
# tracks there for 1,216 nets (GRT-1285); with the channels kept clear at placement, 0.5 read
# +0.598 ns of setup after the ECO against +0.309 ns with 0.65, and routed in detail in 51 s against
# 126 s (record R23).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally and repair on the routes
global_route -congestion_iterations 50
estimate_parasitics -global_routing
repair_timing -setup

# Give back the slack beyond 0.3 ns for power and area
# The setup repair before detailed routing sizes cells across the whole top when one end misses,
# mostly on paths that met. One slicer end 0.114 ns short cost 1.1% of cell area (record R26).
repair_timing -recover_power 100 -setup_margin 0.3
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

# Extract the routed parasitics and report timing on each corner's wires
# The database is saved first, since extraction drops the router's patches.
flow_extract_corners $::env(RESULTS_DIR)/route
flow_report_timing route
