# Top clock tree

source flow/bracken_trk/setup.tcl

# Route the trunk with double width and spacing on Metal4 and Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# Build the trees within the kit's fanout limit of 8 and the specification's skew
# The engines' own latency stands in their timing views, so the tree balances the spine's
# registers against it.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -apply_ndr root_only -max_skew 0.6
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
