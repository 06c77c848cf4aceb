# Engine ECO on the routed design

source flow/trk_engine/setup.tcl
flow_constraints_after_tree

remove_fillers

# Give back the slack beyond the margins for power, before the repair rounds
# The limit repairs buffer heavy nets that are within their margin, which in run S18 left the engine
# 3.3 uW over release 1.6's power at the workload; with cells resized down where the margins allow,
# it ends under it (record R27). The pass runs on the route stage's wires, extracted as sign-off
# extracts them, and before the rounds: the nets that it changes lose their detailed wires until
# they are routed again (GRT-1347), and run after the rounds in run D4 of record R28, the last route
# then moved hold at a hit store's data pin from +0.086 to +0.051 ns, which no round repaired. The
# pass takes every step back when its last step leaves one end under its margin (RSZ-9930): in run
# D4 it reached +0.209 ns against 0.21 and kept nothing of 1,096 cells sized down, so a pass that
# changes nothing is run again 10 ps higher, at three margins at most.
flow_extract_corners $::env(RESULTS_DIR)/recovery
global_route -start_incremental
foreach recovery_margin {0.21 0.22 0.23} {
  if {[flow_repair "power recovery at $recovery_margin ns" {repair_timing -recover_power 100 \
      -setup_margin $recovery_margin -hold_margin 0.05 {*}[flow_tool_options routed_repair]}] > 0} {
    break
  }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/recovery.drc -verbose 0

# Repair limits, setup and hold on extracted parasitics, routing each round, each corner on its
# own wires
# Routing leaves a few nets over the cells' slew and capacitance limits, which sign-off holds at
# every corner, so the limits keep a margin here. The flow now extracts as sign-off does, and in run
# S18 sign-off read the engine's setup and hold within 1 ps of the flow, so the setup margin keeps
# 10 ps over the release's target of +0.20 ns and the hold margin is the target of +0.05 ns
# (record R27).
flow_repair_routed 0.21 0.05 {-slew_margin 20 -cap_margin 25}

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
