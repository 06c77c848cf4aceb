# Engine ECO on the routed design

source flow/trk_engine/setup.tcl
flow_constraints_after_tree

# Repair limits, setup and hold on extracted parasitics, routing each round, each corner on its
# own wires
# Routing leaves a few nets over the cells' slew and capacitance limits, which sign-off holds at
# every corner, so the limits keep a margin here. The flow now extracts as sign-off does, and in run
# S18 sign-off read the engine's setup and hold within 1 ps of the flow, so the setup margin keeps
# 10 ps over the release's target of +0.20 ns and the hold margin is the target of +0.05 ns
# (record R27).
remove_fillers
flow_repair_routed 0.21 0.05 {-slew_margin 20 -cap_margin 25}

# Give back the slack beyond the margins for power
# The limit repairs buffer heavy nets that are within their margin, which in run S18 left the engine
# 3.3 uW over release 1.6's power at the workload; with cells resized down where the margins allow,
# it ends under it (record R27).
global_route -start_incremental
flow_repair "power recovery" {repair_timing -recover_power 100 -setup_margin 0.21 -hold_margin 0.05 \
  {*}[flow_tool_options routed_repair]}
detailed_placement
global_route -end_incremental

# Repair the antenna violations that the rounds' new wires leave
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  puts "Repairing antennas on $antenna_nets nets"
  flow_repair antennas {repair_antennas sg13g2_antennanp -ratio_margin 30}
}

# Fill again, decap cells first, and route the repairs and around the decap cells' Metal1
flow_fill
flow_connect_supplies
check_placement -verbose
detailed_route -output_drc $::env(RESULTS_DIR)/eco.drc -verbose 0
puts "Antenna violations after repair: [check_antennas]"

flow_check_supplies
spare_check
write_verilog $::env(RESULTS_DIR)/eco.v
flow_save eco

# Extract the parasitics and report timing on each corner's wires
flow_extract_corners $::env(RESULTS_DIR)/eco
flow_report_timing eco
