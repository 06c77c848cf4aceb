# Engine set-up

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

# Route signals up to Metal5, below the engine's TopMetal1 supply
proc engine_routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
if {[info exists ::env(INPUT_DB)]} {
  engine_routing_layers
}

# Outline a die on the site grid around a core of about the given sides, on the cells' tracks
# The die is square, with a margin for pins and the grid's edge, and its side is a multiple of
# 3.36 um, so that mirrored copies at the top stay on the tracks. Returns the die's side, the south
# margin and the row height.
proc engine_outline {cell_area macro_area core_side_x core_side_y} {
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

  set margin_x [expr {11 * $site_width}]
  set margin_y [expr {2 * $row_height}]
  set die_side [expr {ceil(max($core_width + 2 * $margin_x, $core_height + 2 * $margin_y) / 3.36) * 3.36}]
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  engine_routing_layers
  list $die_side $margin_y $row_height
}

# Map stations 1, 2 and 3 to their hit stores, by the digit that ends each store's name
proc engine_station_stores {hit_stores} {
  foreach store $hit_stores {
    if {![regexp {([123])\.[^.]*$} [$store getName] -> station]} {
      error "hit store [$store getName] names no station"
    }
    set station_store($station) $store
  }
  if {[array size station_store] != 3} {
    error "hit stores do not name stations 1, 2 and 3"
  }
  array get station_store
}

proc engine_macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

proc engine_snap_row {y south row_height} {
  expr {$south + round(($y - $south) / $row_height) * $row_height}
}

# Stack the hit stores against the core's west edge from its north edge down
# Station 1 (pins south) stands at the top, station 3 (pins north) a band lower, on the row grid, and
# station 2 (pins south) under station 3, the two stores' pinless edges facing each other one row
# height apart. Each store draws NWell 0.005 um and Metal2 0.03 um inside that edge, so two
# abutting stores would leave 0.01 um of NWell space and 0.06 um of Metal2 space, under the kit's
# 0.62 um (NW.b) and 0.21 um (M2.b); the row height keeps station 3 on the row grid. Station 2
# stands where it would stand against station 3, and the band above station 3 gives up the row.
# Returns station 2's foot.
proc engine_stack_stations {stations band row_height} {
  array set station_store $stations
  set core [ord::get_db_core]
  set west [ord::dbu_to_microns [$core xMin]]
  set south [ord::dbu_to_microns [$core yMin]]
  set north [ord::dbu_to_microns [$core yMax]]
  set station1_y [expr {$north - [engine_macro_height $station_store(1)]}]
  set station2_top [engine_snap_row [expr {$station1_y - $band - [engine_macro_height $station_store(3)]}] $south $row_height]
  set station2_y [expr {$station2_top - [engine_macro_height $station_store(2)]}]
  set station3_y [expr {$station2_top + $row_height}]
  place_macro -macro_name [$station_store(1) getName] -location [list $west $station1_y] -orientation R0 -exact
  place_macro -macro_name [$station_store(3) getName] -location [list $west $station3_y] -orientation MX -exact
  place_macro -macro_name [$station_store(2) getName] -location [list $west $station2_y] -orientation R0 -exact
  return $station2_y
}
