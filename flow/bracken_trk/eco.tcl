# Top ECO on the routed design

source flow/bracken_trk/setup.tcl
flow_constraints_after_tree

# Trim the engines' clocks on the extracted wires of the slow corner, with the fillers out of the
# rows so that the trimming buffers find room
remove_fillers
flow_extract_corners $::env(RESULTS_DIR)/trim
source flow/bracken_trk/engine_clocks.tcl
top_trim_engine_clocks

# Repair limits, setup and hold on extracted parasitics, routing each round, each corner on its
# own wires
# Routing leaves a few nets over the cells' slew and capacitance limits, which sign-off holds at
# every corner, so the limits keep a margin here. The setup margin keeps 70 ps over the release's
# target of +0.20 ns for the top's outputs: their budgets count from a register's clock arrival,
# which the router's timer takes early for setup, and flat timing through the hierarchy, which runs
# in the router's timer and picks that register among the engines' too, read the track output
# trk_data[46] 49 ps under this session and 153 ps under sign-off in run S19 (record R27). The hold
# margin is the target of +0.05 ns with 10 ps for the timers' sessions, and hold pads no end that
# meets it, as at the route stage.
flow_repair_routed 0.27 0.06 {-slew_margin 20 -cap_margin 25} [flow_tool_options top_hold_repair]

# Repair the antenna violations that the rounds' new wires leave, and route the repairs
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  puts "Repairing antennas on $antenna_nets nets"
  flow_repair antennas {repair_antennas sg13g2_antennanp -ratio_margin 30}
  detailed_route -output_drc $::env(RESULTS_DIR)/eco.drc -verbose 0
  puts "Antenna violations after repair: [check_antennas]"
}

# Repair the limits again on extracted wires until a round changes nothing
# The repairs judge the nets of their new cells by estimates, and the top's longest nets come out
# over their load limit once routed and extracted, so each round works on what routing made of the
# last, each corner on its own wires.
for {set round 1} {$round <= 4} {incr round} {
  flow_extract_corners $::env(RESULTS_DIR)/limits
  global_route -start_incremental
  set changed [flow_repair "limits again round $round" {repair_design -slew_margin 20 -cap_margin 30}]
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

# Check the antennas as sign-off does and protect each pin that it flags
# The router's check reads the engines' inputs otherwise than sign-off's: on the top routed without
# diodes at the engines' pins it found no violation where sign-off read a Metal3 ratio of 232.77
# against 200 at u_engine1/ld_s3_data[10] (run AT6 of record R28). OpenROAD's check, which sign-off
# runs, stands in for the router's here; each pin that it flags gets a diode and the layout is
# routed again, until it flags none.
flow_protect_flagged_pins $::env(RESULTS_DIR)/antennas sg13g2_antennanp

flow_check_supplies
spare_check
write_verilog $::env(RESULTS_DIR)/eco.v
flow_save eco

# Extract the parasitics and report timing on each corner's wires
flow_extract_corners $::env(RESULTS_DIR)/eco
flow_report_timing eco
