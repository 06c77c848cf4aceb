# Top floorplan

source flow/bracken_trk/setup.tcl

# Find the engines and the spine's memories
set engines [top_engines]
set memories [flow_instances_of RM_IHPSG13_1P_256x64*]
if {[llength $engines] != 4 || [llength $memories] != 2} {
  error "expected four engines and two 256x64 memories"
}
foreach memory $memories {
  if {[string match *hist* [$memory getName]]} {
    set history_store $memory
  } else {
    set track_buffer $memory
  }
}
set engine_side [ord::dbu_to_microns [[[lindex $engines 0] getMaster] getWidth]]

# Size the die: two engines, one channel and two margins tall, 1.2 times as wide
# Margins and the channel are whole rows and tracks, so the engines stay on the top's grids.
set aspect 1.2
set channel 37.8
set margin_x 39.84
set margin_y 37.8
set die_height [expr {2 * $engine_side + $channel + 2 * $margin_y}]
set die_width [expr {round($aspect * $die_height / 3.36) * 3.36}]
set spine_west [expr {$margin_x + $engine_side}]
set spine_east [expr {$die_width - $margin_x - $engine_side}]
puts [format "Die %.2f x %.2f um, spine %.2f um wide" $die_width $die_height [expr {$spine_east - $spine_west}]]

# Keep the outer band for the supply ring and the taps
set ring_band 30.24
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $ring_band $ring_band [expr {$die_width - $ring_band}] [expr {$die_height - $ring_band}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
top_routing_layers

# Place the engines 2x2, each with its pins facing the spine and its clock pin nearest the centre
set north_row [expr {$margin_y + $engine_side + $channel}]
set places [list \
  [list $margin_x $north_row R0] \
  [list $spine_east $north_row MY] \
  [list $margin_x $margin_y MX] \
  [list $spine_east $margin_y R180]]
foreach engine $engines place $places {
  lassign $place x y orient
  place_macro -macro_name [$engine getName] -location [list $x $y] -orientation $orient -exact
}

# Turn the memories into the spine, pins facing its logic
# The history store stands on the west side north of the channel, beside the merger; the track
# buffer on the east side south of the channel, next to the track outputs. Only Metal5 crosses a
# memory, between the via stacks of its grid, so the nets from the pins of the engine east of the
# track buffer run round its ends through the gap beside it. At 60 um, every top built for this
# release left 800 to 1,600 Metal5 shorts over the memory after detailed routing (global routing
# found 15 to 25% more overfull edges than in run S5, which had routed clean); at 110 um routing
# closed.
set memory_gap 60.0
set buffer_gap 110.0
set memory_width [ord::dbu_to_microns [[$history_store getMaster] getHeight]]
set memory_height [ord::dbu_to_microns [[$history_store getMaster] getWidth]]
set history_x [expr {$spine_west + $memory_gap}]
set history_y [expr {$north_row + $memory_gap}]
set buffer_x [expr {$spine_east - $buffer_gap - $memory_width}]
set buffer_y [expr {$margin_y + $engine_side - $memory_gap - $memory_height}]
proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}
place_macro -macro_name [$history_store getName] -location [list [on_grid $history_x 0.48] [on_grid $history_y 3.78]] -orientation R90 -exact
place_macro -macro_name [$track_buffer getName] -location [list [on_grid $buffer_x 0.48] [on_grid $buffer_y 3.78]] -orientation R270 -exact

# Keep rows clear around the engines and memories
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins where release 1.4 placed them
# The block's pins are fixed from release 1.5 on, as the chip's floorplan rests on them. Release 1.4
# brought the core clock and reset in at the southwest corner, the hit links, test access port and
# scan on the west edge at the channel, and the tracks out on the east edge at the channel.
flow_place_pins flow/bracken_trk/pins.csv

# Swap flops of the scan clocks for scan flops before the grid is built
scan_swap {core_clk link_clk} scan_en

flow_save floorplan
