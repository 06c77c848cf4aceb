# HD engine floorplan

source flow/trk_engine_hd/setup.tcl

# Size a square core at 52% utilization from this netlist
# Utilization is (cell area + macro area) / core area, with the cells as synthesized, before scan.
set utilization 0.52
lassign [flow_areas] cell_area macro_area
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_width [expr {round($core_side / $site_width) * $site_width}]
set core_height [expr {round($core_side / $row_height) * $row_height}]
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
puts [format "Die %.2f um a side" $die_side]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
engine_routing_layers

# Find the hit stores by station and the candidate banks by number
set hit_stores [flow_instances_of $::engine_hit_store_master]
set candidate_banks [flow_instances_of $::engine_candidate_master]
if {[llength $hit_stores] != 3 || [llength $candidate_banks] != $::engine_candidate_banks} {
  error "expected three hit stores and $::engine_candidate_banks candidate banks"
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
foreach bank $candidate_banks {
  if {![regexp {candidates([01])\.[^.]*$} [$bank getName] -> number]} {
    error "candidate bank [$bank getName] names no bank number"
  }
  set candidate_bank($number) $bank
}
if {[array size candidate_bank] != 2} {
  error "candidate banks do not name banks 0 and 1"
}

# Stack the macros against the west edge, pins facing the bands
# North to south: station 1 (pins south), band A, station 3 (pins north), station 2 (pins south),
# band B, candidate bank 0 (pins south), band C, candidate bank 1 (pins north). Band A holds the
# generator between the stores that it pairs, band B the station 2 window, and band C the candidate
# store logic and the resolver, which both banks face. Each band takes a third of the height left.
set core [ord::get_db_core]
set west [ord::dbu_to_microns [$core xMin]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]
proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}
set stack_height 0.0
foreach inst [concat $hit_stores $candidate_banks] {
  set stack_height [expr {$stack_height + [macro_height $inst]}]
}
set bands [expr {$north - $south - $stack_height}]
set band_a [expr {$bands / 3.0}]
set band_b [expr {$bands / 3.0}]

proc snap_row {y} {
  global south row_height
  expr {$south + round(($y - $south) / $row_height) * $row_height}
}
set station1_y [expr {$north - [macro_height $station_store(1)]}]
set station3_y [snap_row [expr {$station1_y - $band_a - [macro_height $station_store(3)]}]]
set station2_y [expr {$station3_y - [macro_height $station_store(2)]}]
set bank0_y [snap_row [expr {$station2_y - $band_b - [macro_height $candidate_bank(0)]}]]
place_macro -macro_name [$station_store(1) getName] -location [list $west $station1_y] -orientation R0 -exact
place_macro -macro_name [$station_store(3) getName] -location [list $west $station3_y] -orientation MX -exact
place_macro -macro_name [$station_store(2) getName] -location [list $west $station2_y] -orientation R0 -exact
place_macro -macro_name [$candidate_bank(0) getName] -location [list $west $bank0_y] -orientation R0 -exact
place_macro -macro_name [$candidate_bank(1) getName] -location [list $west $south] -orientation MX -exact
foreach inst [concat $hit_stores $candidate_banks] {
  set box [$inst getBBox]
  puts [format "Macro %s at %.2f %.2f to %.2f %.2f um, %s" [$inst getName] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}

# Keep rows clear around the macros
cut_rows -halo_width_x $::engine_macro_halo -halo_width_y $::engine_macro_halo

# Place the clock pin at the east edge's south end, nearest the die centre in u_engine0
place_pin -pin_name core_clk -layer Metal5 -location [list $die_side [expr {$margin_y + 20}]] -force_to_die_boundary

# Place the other pins on the east edge by interface, beside the units that they serve
# Tracks and status leave from band C and the candidate banks in the south, the load lanes enter
# beside the hit stores in the north, and BIST, scan, reset and configuration take the stretch
# beside band B between them.
set pins_south [expr {$margin_y + 40}]
set pins_north [expr {$die_side - $margin_y}]
set lanes_south $station2_y
set tracks_north [expr {$bank0_y + [macro_height $candidate_bank(0)]}]
set test_north [expr {$tracks_north + 0.4 * ($lanes_south - $tracks_north)}]
proc east_region {from to} {
  format "right:%.2f-%.2f" $from $to
}
set_io_pin_constraint -pin_names [get_ports {tk_* st_*}] -region [east_region $pins_south $tracks_north]
set_io_pin_constraint -pin_names [get_ports {bist_* scan_* test_mode core_rst_n}] -region [east_region $tracks_north $test_north]
set_io_pin_constraint -pin_names [get_ports {cf_*}] -region [east_region $test_north $lanes_south]
set_io_pin_constraint -pin_names [get_ports {ld_*}] -region [east_region $lanes_south $pins_north]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal4} -min_distance 2 -min_distance_in_tracks -corner_avoidance 20

# Swap flops for scan flops before the grid is built
scan_swap {core_clk} scan_en

flow_save floorplan
