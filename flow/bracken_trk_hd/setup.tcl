# HD top set-up

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

flow_read_libraries
flow_read_design bracken_trk_hd
flow_read_constraints

# Cells that no step may pick
# As at the standard top: sg13g2_sighold has no logic function, and clock gates come only from the
# RTL's wrapper, which the clock tree and the gates' enable checks follow.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# Settings of the router's own for every stage (tools' hook)
flow_tool_settings

# Route signals up to Metal5, below the TopMetal1 and TopMetal2 supply
proc top_routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
if {[info exists ::env(INPUT_DB)]} {
  top_routing_layers
}
