# Engine routing

source flow/trk_engine/setup.tcl
flow_constraints_after_tree

# Give Metal2 room beside the dense cell rows
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally and repair hold on the routes
# Setup is left to the ECO stage's repairs on extracted wires, which also move late long nets to
# faster layers: with the slow corner's wires, setup repair here on global-route estimates resized
# 3,745 cells and added 639 buffers (0.8% of cell area) for 65 endpoints (record R23).
# Hold is repaired to the target of +0.05 ns on the global routes, the first wires that it will
# see; extraction then read +0.018 to +0.061 ns (runs AE4 and D3 of record R28), and the ECO repairs
# the rest on the extracted wires.
global_route -congestion_iterations 50
estimate_parasitics -global_routing
flow_repair hold {repair_timing -hold -hold_margin 0.05}
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Repair antennas on the global routes to 70% of each ratio, which leaves room for the detours that
# the detailed route takes
flow_repair antennas {repair_antennas -iterations 5 -ratio_margin 30}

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
