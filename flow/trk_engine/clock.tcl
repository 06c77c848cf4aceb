# Engine clock tree

source flow/trk_engine/setup.tcl

# Build the tree within the kit's fanout limit of 8, with half the specification's skew for the engine
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3
flow_constraints_after_tree

# Repair setup, then hold with margin at the SRAM pins
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
flow_connect_supplies

flow_check_constraints
flow_check_supplies
flow_report_timing clock
flow_save clock
