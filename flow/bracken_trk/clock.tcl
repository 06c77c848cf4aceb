# Top clock tree

source flow/bracken_trk/setup.tcl

# Route the trunk with double width and spacing on Metal4 and Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# Build the trees within the kit's fanout limit of 8 and the specification's skew
# The engines' own latency stands in their timing views, as their clock pins' earliest and latest
# paths to their registers, but the tree counts each clock pin as one sink and leaves the engines'
# registers early against the spine's: in run S5 they came 0.32 ns before the latest spine register
# and the skew through the hierarchy reached 0.598 ns. A tighter -max_skew (0.2 or 0.3 ns) made
# the tree 0.2 to 0.4 ns later as a whole and kept the engines as early, so the tree keeps the
# whole limit and the engines' clocks are centred on the spine's registers below.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -apply_ndr root_only -max_skew 0.6
flow_constraints_after_tree
estimate_parasitics -placement

source flow/bracken_trk/engine_clocks.tcl
top_center_engine_clocks {estimate_parasitics -placement}

# Repair setup, then hold with margin at the SRAM pins
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
flow_connect_supplies

flow_check_constraints
flow_check_supplies
spare_check
flow_report_timing clock
flow_save clock
