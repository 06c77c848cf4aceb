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
# Leaf clusters span up to 100 um, as in the engine: the top's clock trees then took 1,651 buffers
# in place of 2,104 (runs AT2 and AT3 of record R28).
flow_repair "clock tree" {clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -apply_ndr root_only -max_skew 0.6}
flow_constraints_after_tree
estimate_parasitics -placement

source flow/bracken_trk/engine_clocks.tcl
top_center_engine_clocks {estimate_parasitics -placement}

# Repair setup, then hold, on the placement's estimates behind the tree
# The plan (record R28, part 2): on the 200 worst routed endpoints the estimates here read setup
# 0.102 ns better than the global routes' extraction on average, and up to 1.1 ns at single ends
# whose nets cross the spine or a channel, which the estimates take straight. Setup is repaired
# with no margin of the flow's own (the repair aims 1 to 1.5% of the period beyond the target on a
# placement), and the route stage repairs it again on the global routes, which see those detours.
# Hold is repaired only where it misses (the memories' pins), since it is read on the wires that
# it will see at the route stage: left to the global routes it cost 1,121 um2 less than repairing
# here to +0.1 ns (runs AT7 and AT8).
estimate_parasitics -placement
flow_finish_clock 0.0 [flow_tool_options top_hold_repair]
