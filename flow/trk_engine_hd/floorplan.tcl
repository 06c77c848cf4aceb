# HD engine floorplan

source flow/trk_engine_hd/setup.tcl

# Size a square core at 52% utilization from this netlist
# Utilization is (cell area + macro area) / core area, with the cells as synthesized, before scan.
set utilization 0.52
lassign [flow_areas] cell_area macro_area
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# Outline a square die around it with a margin for pins, on the cells' tracks
lassign [engine_outline $cell_area $macro_area $core_side $core_side] die_side margin_y row_height
puts [format "Die %.2f um a side" $die_side]

# Find the hit stores by station and the candidate banks by number
set hit_stores [flow_instances_of $::engine_hit_store_master]
set candidate_banks [flow_instances_of $::engine_candidate_master]
if {[llength $hit_stores] != 3 || [llength $candidate_banks] != $::engine_candidate_banks} {
  error "expected three hit stores and $::engine_candidate_banks candidate banks"
}
array set station_store [engine_station_stores $hit_stores]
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
set stack_height 0.0
foreach inst [concat $hit_stores $candidate_banks] {
  set stack_height [expr {$stack_height + [engine_macro_height $inst]}]
}
set bands [expr {$north - $south - $stack_height}]
set band_a [expr {$bands / 3.0}]
set band_b [expr {$bands / 3.0}]

set station2_y [engine_stack_stations [array get station_store] $band_a $row_height]
set bank0_y [engine_snap_row [expr {$station2_y - $band_b - [engine_macro_height $candidate_bank(0)]}] $south $row_height]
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
set tracks_north [expr {$bank0_y + [engine_macro_height $candidate_bank(0)]}]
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
