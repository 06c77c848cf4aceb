# Top ECO round

source flow/bracken_trk/setup.tcl
flow_constraints_after_tree

# Open the routed design for edits
remove_fillers
global_route -start_incremental

# Apply the ECO's own edits
source $::env(ECO_TCL)

# Legalize and route what changed
detailed_placement
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
flow_connect_supplies
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/eco.drc -verbose 0

flow_check_supplies
flow_report_timing eco
write_verilog $::env(RESULTS_DIR)/eco.v
flow_save eco
