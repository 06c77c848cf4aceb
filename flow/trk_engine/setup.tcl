# Engine set-up

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

flow_read_libraries
flow_read_design trk_engine
flow_read_constraints

# Keep the flow's cell choices
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_lgcp_1 sg13g2_slgcp_1}

# Route signals up to Metal5, below the engine's TopMetal1 supply
proc engine_routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
if {[info exists ::env(INPUT_DB)]} {
  engine_routing_layers
}
