# Top set-up

source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

flow_read_libraries
flow_read_design $::env(DESIGN_NAME)
flow_read_constraints

# Cells that no step may pick
# sg13g2_sighold is the kit's bus keeper, which has no logic function. sg13g2_slgcp_1 and
# sg13g2_lgcp_1 are the kit's clock gates: the RTL's wrapper places each clock gate of the design,
# the clock tree and the checks of the gates' enables follow those, and no repair may make or copy
# one (sg13g2_lgcp_1 also lacks the test enable that scan needs). The flops of every size, scan
# flops among them, are free for the repairs: until release 1.7 the _2 flops were barred here with
# no reason given.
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

# Find the engines: the blocks among the instances other than the kit's memories, in name order
# Each product's top holds four copies of its own engine, so the scripts take the engine's master
# from the design.
proc top_engines {} {
  set engines {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
      lappend engines $inst
    }
  }
  set masters [lsort -unique [lmap engine $engines {[$engine getMaster] getName}]]
  if {[llength $masters] != 1} {
    error "expected the engines to be copies of one block, found [llength $masters] ([join $masters {, }])"
  }
  lsort -command flow_by_name $engines
}

proc top_engine_master {} {
  if {![info exists ::top_engine_master]} {
    set ::top_engine_master [[[lindex [top_engines] 0] getMaster] getName]
  }
  return $::top_engine_master
}
