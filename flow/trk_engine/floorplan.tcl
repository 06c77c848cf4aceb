# Engine floorplan

source flow/trk_engine/setup.tcl

# Keep the core of release 1.4
# The engine's outline is fixed from release 1.5 on, so that the top's floorplan, pins and grid
# stay as they are. The core was sized at 52% utilization from release 1.4's netlist, and the
# utilization of this netlist is printed beside it.
set core_side_x 1350.72
set core_side_y 1353.24
lassign [flow_areas] cell_area macro_area
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {round($core_side_x / $site_width) * $site_width}]
set core_height [expr {round($core_side_y / $row_height) * $row_height}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Leave a margin for pins and the grid's edge, on the site grid, in a square die
# The die side is a multiple of 3.36 um, so that mirrored copies at the top stay on the tracks.
set margin_x [expr {11 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_side [expr {ceil(max($core_width + 2 * $margin_x, $core_height + 2 * $margin_y) / 3.36) * 3.36}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
engine_routing_layers

# Find the macros by master and station
set hit_stores [flow_instances_of RM_IHPSG13_2P_256x32*]
set candidate_stores [flow_instances_of RM_IHPSG13_1P_512x64*]
if {[llength $hit_stores] != 3 || [llength $candidate_stores] != 1} {
  error "expected three hit stores and one candidate store"
}
foreach store $hit_stores {
  if {![regexp {([123])\.[^.]*$} [$store getName] -> station]} {
    error "hit store [$store getName] names no station"
  }
  set station_store($station) $store
}
if {[array size station_store] != 3} {
  error "hit stores do not name stations 1, 2 and 3"
}
set candidate_store [lindex $candidate_stores 0]

# Stack the macros against the west edge, pins facing the bands
# North to south: station 1 (pins south), band A, station 3 (pins north), station 2 (pins south),
# band B, candidate store (pins north). Station 3 and 2 stand back to back. Band B holds the
# station 2 look-ahead, candidate store logic and resolver, so it gets the larger share.
set core [ord::get_db_core]
set west [ord::dbu_to_microns [$core xMin]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]
proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}
set stack_height [expr {[macro_height $station_store(1)] + [macro_height $station_store(2)] \
  + [macro_height $station_store(3)] + [macro_height $candidate_store]}]
set band_a_share 0.45
set band_a [expr {($north - $south - $stack_height) * $band_a_share}]

proc snap_row {y} {
  global south row_height
  expr {$south + round(($y - $south) / $row_height) * $row_height}
}
set station1_y [expr {$north - [macro_height $station_store(1)]}]
set station3_y [snap_row [expr {$station1_y - $band_a - [macro_height $station_store(3)]}]]
set station2_y [expr {$station3_y - [macro_height $station_store(2)]}]
place_macro -macro_name [$station_store(1) getName] -location [list $west $station1_y] -orientation R0 -exact
place_macro -macro_name [$station_store(3) getName] -location [list $west $station3_y] -orientation MX -exact
place_macro -macro_name [$station_store(2) getName] -location [list $west $station2_y] -orientation R0 -exact
place_macro -macro_name [$candidate_store getName] -location [list $west $south] -orientation MX -exact

# Keep rows clear around the macros
set halo 6.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins where release 1.4 placed them
# The engine's pin order is fixed from release 1.5 on, since the top's floorplan and the hand-off rest
# on it. Release 1.4 put the clock pin at the east edge's south end, nearest the die centre in
# u_engine0, and the other pins on the east edge by interface from south to north: tracks and status,
# then BIST, scan and reset, configuration, and the load lanes beside the hit stores.
flow_place_pins flow/trk_engine/pins.csv

# Swap flops for scan flops before the grid is built
scan_swap {core_clk} scan_en

flow_save floorplan
