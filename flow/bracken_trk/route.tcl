# Top routing

source flow/bracken_trk/setup.tcl
flow_constraints_after_tree

# The nets that cross the engines' edges get no antenna diodes before routing
# The engine's abstract states each pin's gate, diffusion and metal areas for the antenna checks.
# Until release 1.7 a diode stood at every engine input and at every gate that an engine output
# drives (1,939 cells, 10,554 um2, 2.1% of the top's cell area); the route's antenna repair and,
# after the ECO's last route, OpenROAD's check as sign-off runs it (flow_protect_flagged_pins), put diodes only
# where a check finds a violation: on the layout without diodes, one net (run AT6 of record R28).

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
# Setup is repaired on the global routes with no margin of the flow's own: they read -0.613 ns at the
# merger's stage[38] where the clock tree stage's estimates read +0.271 ns at worst (run AT7), and
# the repair closes such ends mostly by sizing, with the slack beyond its aim given back for area
# (the router's settings).
global_route -congestion_iterations 50
estimate_parasitics -global_routing
flow_repair setup {repair_timing -setup}

# Give back the slack beyond 0.3 ns for power and area
# The setup repair before detailed routing sizes cells across the whole top when one end misses,
# mostly on paths that met. One slicer end 0.114 ns short cost 1.1% of cell area (record R26).
flow_repair "power recovery" {repair_timing -recover_power 100 -setup_margin 0.3}

# Repair hold on the global routes to the target of +0.05 ns and 0.03 ns over it: repaired so to
# +0.08 ns, the extracted route read +0.031 to +0.037 ns (runs AT8 and D3 of record R28), and the
# ECO repairs what is left on extracted wires. At the top the hold repairs pad no end that meets
# their margin (the router's setting top_hold_repair, tools/layout.tcl): padded, 969 of the 1,282
# ends that hold cells served in run S22 would have kept +0.05 ns without them.
flow_repair hold {repair_timing -hold -hold_margin 0.08 {*}[flow_tool_options top_hold_repair]}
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
