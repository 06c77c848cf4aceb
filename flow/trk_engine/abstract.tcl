# Engine views for the top

# Read the constraints without the boundary's driving cell
set ::sdc_view 1
source flow/trk_engine/setup.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  flow_constraints_after_tree

  # Read the routed wires of this view's corner, so that the timing views carry the routed wire
  # delays of their corner; without them every arc holds the cells' delays alone, and the top's
  # sign-off reads the engine's ports up to 2 ns early. The hand-off's views read sign-off's
  # extraction (VIEW_SPEF), the flow's own those that the ECO stage wrote beside its database. The
  # placed engine has no extraction.
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  } else {
    read_spef [file rootname $::env(INPUT_DB)]_$::env(VIEW_CORNER).spef
  }
  flow_constraints_on_wires
}

# Take the timer's settings for the hand-off's views
# They set the timer to time each input of a gate alone, as sign-off does (review row W9).
if {[info exists ::env(VIEW_HOOK)]} {
  source $::env(VIEW_HOOK)
}

# Write one corner's view in a session of its own
# With both corners loaded, a view can take the other corner's clock-to-output.
flow_write_views $::env(VIEW_CORNER)
