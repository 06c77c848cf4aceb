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

# Size the die around the engines
# Margins and the channel are whole rows and tracks, so the engines stay on the top's grids.
set channel 37.8
set margin_x 39.84
set margin_y 37.8
lassign [top_die $engine_side $channel $margin_x $margin_y] die_width die_height spine_west spine_east
puts [format "Die %.2f x %.2f um, spine %.2f um wide" $die_width $die_height [expr {$spine_east - $spine_west}]]

# Outline the die on the cells' tracks
top_outline $die_width $die_height

# Place the engines 2x2 and the memories in the spine
set north_row [expr {$margin_y + $engine_side + $channel}]
top_place_engines $engines $margin_x $spine_east $margin_y $north_row
top_place_memories $history_store $track_buffer $spine_west $spine_east $north_row [expr {$margin_y + $engine_side}]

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
