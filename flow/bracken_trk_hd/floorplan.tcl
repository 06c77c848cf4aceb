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

# Size the die around the engines
# Margins and the channel are whole rows and tracks, so the engines stay on the top's grids.
set channel 37.8
set margin_x 39.84
set margin_y 37.8
lassign [top_die $engine_side $channel $margin_x $margin_y] die_width die_height spine_west spine_east
puts [format "Engine %.2f um a side; die %.2f x %.2f um (%.3f:1), spine %.2f um wide" $engine_side \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$spine_east - $spine_west}]]

# Outline the die on the cells' tracks
top_outline $die_width $die_height

# Place the engines and memories as at the standard top
# The 512x64 history store stands 784 um tall, which the north half of the spine holds with room at
# both ends.
set north_row [expr {$margin_y + $engine_side + $channel}]
top_place_engines $engines $margin_x $spine_east $margin_y $north_row
lassign [top_place_memories $history_store $track_buffer $spine_west $spine_east $north_row \
  [expr {$margin_y + $engine_side}]] history_x buffer_x
set history_width [ord::dbu_to_microns [[$history_store getMaster] getHeight]]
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
set shift [top_on_grid [expr {$channel_middle - $standard_channel_middle}] 3.78]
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
