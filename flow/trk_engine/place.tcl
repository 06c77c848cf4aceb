# Engine placement

source flow/trk_engine/setup.tcl

# Spread the cells with timing around the placed pins
# Timing-driven placement buffers and sizes twice on its way and keeps what it did (46,146 um2 at
# release 1.7's engine). Placed without keeping it (-keep_resize_below_overflow 0) the engine read
# -1.387 ns of setup here and its clock tree stage spent 9,010 um2 more repairing it (runs AE1 and
# AE2 of record R28), so the placement keeps its repairs and the router's settings have it give back
# slack beyond the target.
flow_repair placement {global_placement -timing_driven -density 0.55}

# Stitch the four chains by location
scan_stitch core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} 60.0

# Find the logic bands that the memory strips cut off from each other, and the open column east of
# the strips, as regions {name {x0 y0 x1 y1}} in microns
proc engine_spare_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set strips {}
  set strips_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend strips [list [$box yMin] [$box yMax]]
      set strips_east [expr {max($strips_east, [$box xMax])}]
    }
  }
  set strips [lsort -integer -index 0 $strips]
  set regions {}
  foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
    set low [lindex $lower 1]
    set high [lindex $upper 0]
    if {$high - $low > [ord::microns_to_dbu 20.0]} {
      lappend regions [list "band [expr {[llength $regions] + 1}]" \
        [lmap value [list [$core xMin] $low $strips_east $high] {ord::dbu_to_microns $value}]]
    }
  }
  lappend regions [list "east column" \
    [lmap value [list $strips_east [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]]
  return $regions
}

# Add the spares: 38 clusters of eight gates, 1% of the engine's synthesized cells, 28 of them over
# the bands and the column in proportion to their logic and 5 each beside the resolver and the
# generator, the units that a late change is most likely to touch
spare_insert [engine_spare_regions] 28 {{u_resolver 5} {u_generator 5}}

# Buffer every port at its pin
# The engine's timing views then load each input of the top with one cell and drive each output
# strongly, and the engine's own wires stay inside the views' arcs.
flow_repair "port buffers" {buffer_ports -inputs -outputs}

# Repair limits and legalize
# The limits of slew, capacitance and fanout are repaired on the placement's estimates with no
# margin: the wires that routing will make are not known here, and the ECO holds each limit with a
# margin on the extracted wires, as sign-off reads them.
estimate_parasitics -placement
flow_repair limits {repair_design}
detailed_placement
check_placement -verbose
flow_connect_supplies

# Stop on gaps in constraints, illegal macros and loose supplies
flow_check_constraints
flow_check_macros
flow_check_supplies
spare_check

flow_report_timing place
write_verilog $::env(RESULTS_DIR)/place.v
flow_save place
