# Top views for the chip

# Read the constraints without the boundary's driving cell
set ::sdc_view 1
source flow/bracken_trk/setup.tcl
flow_constraints_after_tree

# Write one corner's view in a session of its own
# With both corners loaded, a view can take the other corner's clock-to-output.
flow_write_views $::env(VIEW_CORNER)

# Write the functional constraints as read, with every budget worked out
write_sdc -no_timestamp $::env(RESULTS_DIR)/bracken_trk_func.sdc
