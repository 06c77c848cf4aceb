# Engine ECO on the routed design

source flow/trk_engine/setup.tcl
flow_constraints_after_tree

# Repair limits, setup and hold on extracted parasitics, routing each round
# Routing leaves a few nets over the cells' slew and capacitance limits, which sign-off holds at
# every corner, so the limits keep a margin here. Sign-off times the slow corner with 1.12 times
# the extracted wire capacitance, which cost a weak gate on a long net 0.28 ns more than the flow
# read, so setup keeps a margin too.
remove_fillers
repair_routed_timing -setup_margin 0.3 -hold_margin 0.03 -design_args {-slew_margin 20 -cap_margin 25} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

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

# Extract the parasitics and report timing on them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco.spef
flow_report_timing eco
