# Engine placement

source flow/trk_engine/setup.tcl

# Spread the cells with timing around the placed pins
global_placement -timing_driven -density 0.55

# Stitch the four chains by location
scan_stitch core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} 60.0

# Buffer every port at its pin
# The engine's timing views then load each input of the top with one cell and drive each output
# strongly, and the engine's own wires stay inside the views' arcs.
buffer_ports -inputs -outputs

# Repair limits and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
flow_connect_supplies

# Stop on gaps in constraints, illegal macros and loose supplies
flow_check_constraints
flow_check_macros
flow_check_supplies

flow_report_timing place
write_verilog $::env(RESULTS_DIR)/place.v
flow_save place
