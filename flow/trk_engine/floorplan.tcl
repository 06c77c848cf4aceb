# Engine floorplan

source flow/trk_engine/setup.tcl

# Keep the core of release 1.4
# The engine's outline is fixed from release 1.5 on, so that the top's floorplan, pins and grid
# stay as they are. The core was sized at 52% utilization from release 1.4's netlist, and the
# utilization of this netlist is printed beside it.
set core_side_x 1350.72
set core_side_y 1353.24
lassign [flow_areas] cell_area macro_area
lassign [engine_outline $cell_area $macro_area $core_side_x $core_side_y] die_side margin_y row_height

# Find the macros by master and station
set hit_stores [flow_instances_of RM_IHPSG13_2P_256x32*]
set candidate_stores [flow_instances_of RM_IHPSG13_1P_512x64*]
if {[llength $hit_stores] != 3 || [llength $candidate_stores] != 1} {
  error "expected three hit stores and one candidate store"
}
array set station_store [engine_station_stores $hit_stores]
set candidate_store [lindex $candidate_stores 0]

# Stack the macros against the west edge, pins facing the bands
# North to south: station 1 (pins south), band A, station 3 (pins north), station 2 (pins south),
# band B, candidate store (pins north). Station 3 stands one row height above station 2, their
# pinless edges facing. Band B holds the station 2 look-ahead, candidate store logic and resolver,
# so it gets the larger share.
set core [ord::get_db_core]
set west [ord::dbu_to_microns [$core xMin]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]
set stack_height [expr {[engine_macro_height $station_store(1)] + [engine_macro_height $station_store(2)] \
  + [engine_macro_height $station_store(3)] + [engine_macro_height $candidate_store]}]
set band_a_share 0.45
set band_a [expr {($north - $south - $stack_height) * $band_a_share}]

engine_stack_stations [array get station_store] $band_a $row_height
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
