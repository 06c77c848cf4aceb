# Engine ECO on the routed design

source flow/trk_engine/setup.tcl
flow_constraints_after_tree

# Repair limits, setup and hold on extracted parasitics, routing each round, each corner on its
# own wires
# Routing leaves a few nets over the cells' slew and capacitance limits, which sign-off holds at
# every corner, so the limits keep a margin here. The flow now extracts as sign-off does, so the
# setup and hold margins are the release's targets for sign-off's slack (0.20 ns at the slow corner,
# 0.05 ns at the fast one) with 20 and 10 ps more for what the timers' sessions and flat timing
# through the hierarchy may read apart (record R27).
remove_fillers
flow_repair_routed 0.22 0.06 {-slew_margin 20 -cap_margin 25}

# Repair the antenna violations that the rounds' new wires leave
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  puts "Repairing antennas on $antenna_nets nets"
  repair_antennas sg13g2_antennanp -ratio_margin 30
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
