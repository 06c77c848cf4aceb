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

# Size the die: two engines, one channel and two margins tall, 1.2 times as wide, on the 3.36 um grid
# Returns the die's width and height and the spine's west and east edges.
proc top_die {engine_side channel margin_x margin_y} {
  set aspect 1.2
  set die_height [expr {2 * $engine_side + $channel + 2 * $margin_y}]
  set die_width [expr {round($aspect * $die_height / 3.36) * 3.36}]
  set spine_west [expr {$margin_x + $engine_side}]
  set spine_east [expr {$die_width - $margin_x - $engine_side}]
  list $die_width $die_height $spine_west $spine_east
}

# Outline the die, keeping the outer band for the supply ring and the taps, on the cells' tracks
proc top_outline {die_width die_height} {
  set ring_band 30.24
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $ring_band $ring_band [expr {$die_width - $ring_band}] [expr {$die_height - $ring_band}]]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  top_routing_layers
}

# Place the engines 2x2, each with its pins facing the spine and its clock pin nearest the centre
proc top_place_engines {engines west east south north} {
  set places [list \
    [list $west $north R0] \
    [list $east $north MY] \
    [list $west $south MX] \
    [list $east $south R180]]
  foreach engine $engines place $places {
    lassign $place x y orient
    place_macro -macro_name [$engine getName] -location [list $x $y] -orientation $orient -exact
  }
}

proc top_on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# Turn the spine's memories into it, pins facing its logic
# The history store stands on the west side north of the channel, beside the merger, 60 um from the
# spine's west edge; the track buffer on the east side south of the channel, next to the track
# outputs, 110 um from the spine's east edge. Only Metal5 crosses a memory, between the via stacks
# of its grid, so the nets from the pins of the engine east of the track buffer run round its ends
# through the gap beside it. At 60 um, every top built for this release left 800 to 1,600 Metal5
# shorts over the memory after detailed routing (global routing found 15 to 25% more overfull edges
# than in run S5, which had routed clean); at 110 um routing closed. NORTH_ROW is the foot of the
# north engines and SOUTH_TOP the top of the south ones. Returns the memories' unsnapped x.
proc top_place_memories {history_store track_buffer spine_west spine_east north_row south_top} {
  set memory_gap 60.0
  set buffer_gap 110.0
  set buffer_width [ord::dbu_to_microns [[$track_buffer getMaster] getHeight]]
  set buffer_height [ord::dbu_to_microns [[$track_buffer getMaster] getWidth]]
  set history_x [expr {$spine_west + $memory_gap}]
  set history_y [expr {$north_row + $memory_gap}]
  set buffer_x [expr {$spine_east - $buffer_gap - $buffer_width}]
  set buffer_y [expr {$south_top - $memory_gap - $buffer_height}]
  place_macro -macro_name [$history_store getName] -location [list [top_on_grid $history_x 0.48] [top_on_grid $history_y 3.78]] -orientation R90 -exact
  place_macro -macro_name [$track_buffer getName] -location [list [top_on_grid $buffer_x 0.48] [top_on_grid $buffer_y 3.78]] -orientation R270 -exact
  list $history_x $buffer_x
}
