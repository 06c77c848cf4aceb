# Engine views for the top

# Read the constraints without the boundary's driving cell
set ::sdc_view 1
source flow/trk_engine/setup.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  flow_constraints_after_tree
}

# Write one corner's view in a session of its own
# With both corners loaded, a view can take the other corner's clock-to-output.
flow_write_views $::env(VIEW_CORNER)
