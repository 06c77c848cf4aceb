# HD top floorplan

source flow/bracken_trk/setup.tcl

# Find the engines and the spine's memories
set engines [top_engines]
set history_stores [flow_instances_of RM_IHPSG13_1P_512x64*]
set track_buffers [flow_instances_of RM_IHPSG13_1P_256x64*]
if {[llength $engines] != 4 || [llength $history_stores] != 1 || [llength $track_buffers] != 1} {
  error "expected four engines, one 512x64 history store and one 256x64 track buffer"
}
set history_store [lindex $history_stores 0]
set track_buffer [lindex $track_buffers 0]
set engine_width [ord::dbu_to_microns [[[lindex $engines 0] getMaster] getWidth]]
set engine_height [ord::dbu_to_microns [[[lindex $engines 0] getMaster] getHeight]]
if {abs($engine_width - $engine_height) > 3.36} {
  error [format "the engine's abstract is %.2f x %.2f um, not square" $engine_width $engine_height]
}
set engine_side [expr {max($engine_width, $engine_height)}]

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
puts [format "Engine %.2f um a side; die %.2f x %.2f um (%.3f:1), spine %.2f um wide" $engine_side \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$spine_east - $spine_west}]]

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
# As at the standard top: the history store on the west side north of the channel, beside the
# merger, 60 um from the spine's edge; the track buffer on the east side south of the channel, next
# to the track outputs, 110 um from the spine's edge, so that the nets from the pins of the engine
# east of it run round its ends through the gap beside it. The 512x64 history store stands 784 um
# tall, which the north half of the spine holds with room at both ends.
set memory_gap 60.0
set buffer_gap 110.0
set history_width [ord::dbu_to_microns [[$history_store getMaster] getHeight]]
set buffer_width [ord::dbu_to_microns [[$track_buffer getMaster] getHeight]]
set buffer_height [ord::dbu_to_microns [[$track_buffer getMaster] getWidth]]
set history_x [expr {$spine_west + $memory_gap}]
set history_y [expr {$north_row + $memory_gap}]
set buffer_x [expr {$spine_east - $buffer_gap - $buffer_width}]
set buffer_y [expr {$margin_y + $engine_side - $memory_gap - $buffer_height}]
proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}
place_macro -macro_name [$history_store getName] -location [list [on_grid $history_x 0.48] [on_grid $history_y 3.78]] -orientation R90 -exact
place_macro -macro_name [$track_buffer getName] -location [list [on_grid $buffer_x 0.48] [on_grid $buffer_y 3.78]] -orientation R270 -exact
puts [format "Spine logic west of the track buffer %.2f um wide, east of the history store %.2f um wide" \
  [expr {$buffer_x - $spine_west}] [expr {$spine_east - $history_x - $history_width}]]

# Keep rows clear around the engines and memories
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins in the standard top's order, moved with the channel
# The HD top has the standard top's ports, and the chip's floorplan rests on their order: the hit
# links, test access port and scan on the west edge at the channel, the tracks on the east edge at the
# channel, the core clock and reset at the southwest corner. Each west and east pin keeps its
# layer and its height above the channel's centre (1,427.58 um at the standard top), on the row grid;
# the east pins move to the wider die's edge, and the south pins keep their place.
set standard_pins flow/bracken_trk/pins.csv
set standard_channel_middle 1427.58
set channel_middle [expr {$margin_y + $engine_side + $channel / 2}]
set shift [on_grid [expr {$channel_middle - $standard_channel_middle}] 3.78]
set block [ord::get_db_block]
set stream [open $standard_pins]
set placed 0
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  lassign [split $line ,] pin net direction use edge place layer x1 y1 x2 y2
  if {[$block findBTerm $pin] eq "NULL"} {
    error "$standard_pins: $pin is no port of [$block getName]"
  }
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  switch $edge {
    west {
      set y [expr {$y + $shift}]
    }
    east {
      set x [expr {$die_width - ($x2 - $x1) / 2}]
      set y [expr {$y + $shift}]
    }
    south {
    }
    default {
      error "$standard_pins: $pin on the $edge edge"
    }
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
    -force_to_die_boundary
  incr placed
}
close $stream
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "no place for port [$bterm getName]"
  }
}
puts [format "Placed %d pins in the standard top's order, %.2f um north of its places" $placed $shift]

# Swap flops of the scan clocks for scan flops before the grid is built
scan_swap {core_clk link_clk} scan_en

flow_save floorplan
