# Top ECO on the routed design

source flow/bracken_trk/setup.tcl
flow_constraints_after_tree

# Repair limits, setup and hold on extracted parasitics, routing each round
# Routing leaves a few nets over the cells' slew and capacitance limits, which sign-off holds at
# every corner, so the limits keep a margin here.
remove_fillers
repair_routed_timing -hold_margin 0.03 -design_args {-slew_margin 20 -cap_margin 25} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Repair the antenna violations that the rounds' new wires leave, and route the repairs
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  puts "Repairing antennas on $antenna_nets nets"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $::env(RESULTS_DIR)/eco.drc -verbose 0
  puts "Antenna violations after repair: [check_antennas]"
}

# Repair the limits again on extracted wires until a round changes nothing
# The repairs judge the nets of their new cells by estimates, and the top's longest nets come out
# over their load limit once routed and extracted, so each round works on what routing made of the
# last. The margins cover sign-off's maximum wire loads, 1.12 times the nominal extraction.
for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  global_route -start_incremental
  with_output_to_variable repairs {repair_design -slew_margin 20 -cap_margin 30}
  set changed 0
  foreach pattern {{Inserted (\d+) buffers} {Resized (\d+) instances}} {
    if {[regexp $pattern $repairs -> count]} {
      incr changed $count
    }
  }
  puts "Limit round $round: $changed cells inserted or resized"
  detailed_placement
  global_route -end_incremental
  if {$changed == 0} {
    break
  }
  detailed_route -output_drc $::env(RESULTS_DIR)/eco.drc -verbose 0
}

# Fill again, decap cells first, and route around the decap cells' Metal1
flow_fill
flow_connect_supplies
check_placement -verbose
detailed_route -output_drc $::env(RESULTS_DIR)/eco.drc -verbose 0
puts "Antenna violations after the last route: [check_antennas]"

flow_check_supplies
spare_check
write_verilog $::env(RESULTS_DIR)/eco.v
flow_save eco

# Extract the parasitics and report timing on them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco.spef
flow_report_timing eco
