# Top placement

source flow/bracken_trk/setup.tcl

# Find the spine between the engine columns and the channel between the engine rows, west and east
# of the spine, as regions {name {x0 y0 x1 y1}} in microns
proc top_spare_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes [lmap engine [top_engines] {$engine getBBox}]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set spine_west [$core xMin]
  set spine_east [$core xMax]
  set channel_south [$core yMin]
  set channel_north [$core yMax]
  foreach box $boxes {
    if {[$box xMax] <= $centre_x} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
    if {[$box yMax] <= $centre_y} {
      set channel_south [expr {max($channel_south, [$box yMax])}]
    } else {
      set channel_north [expr {min($channel_north, [$box yMin])}]
    }
  }
  set regions {}
  foreach {name box} [list spine [list $spine_west [$core yMin] $spine_east [$core yMax]] \
    "west channel" [list [$core xMin] $channel_south $spine_west $channel_north] \
    "east channel" [list $spine_east $channel_south [$core xMax] $channel_north]] {
    lappend regions [list $name [lmap value $box {ord::dbu_to_microns $value}]]
  }
  return $regions
}

# Keep the logic out of the channels between the engine rows while it is spread
# Every net from a cell in a channel to the spine crosses the channel's mouth beside the engines'
# corners, 40 um tall. With logic drawn into the west channel, one placement needed 296 nets across a
# mouth for which the router counted 220 tracks (GRT-1285, record R23). Soft blockages keep global
# placement out and are taken away after it, so that the port buffers, the spares and the repairs
# that later steps put at the pins and in the channels may still stand there.
set channel_blockages {}
foreach region [top_spare_regions] {
  lassign $region name box
  if {[string match "* channel" $name]} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $box {ord::microns_to_dbu $value}]]
    $blockage setSoft
    lappend channel_blockages $blockage
    puts "Soft placement blockage over the $name: $box"
  }
}

# Spread the cells with timing around the placed pins and blocks
# Timing-driven placement keeps the buffers and sizes of its repairs (34,677 um2 at release 1.7's
# top): placed without them the top read -3.580 ns of setup here and ended its route stage 4,872
# um2 larger (runs AT1 and AT2 of record R28).
flow_repair placement {global_placement -timing_driven -density 0.6}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# Stitch the scan chains by location, one clock per chain
# Seven chains run on core_clk and carry the engines' own chains as pieces; the eighth runs on
# link_clk. tck flops stay off the chains.
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set engine_chains [scan_segments [top_engine_master] {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} $::env(ENGINE_CHAIN_LENGTHS)]
scan_stitch core_clk $core_inputs $core_outputs 60.0 *.meta* $engine_chains
scan_stitch link_clk {scan_in[7]} {scan_out[7]} 60.0 *.meta*

# Add the spares: 26 clusters of eight gates, 1% of the top's synthesized cells, 18 of them over the
# spine and the channels in proportion to their logic and the rest beside the dealer (3), the
# merger (3) and the test access port (2), the units that a late change is most likely to touch
spare_insert [top_spare_regions] 18 {{u_dealer 3} {u_merger 3} {u_tap 2}}

# Buffer every port at its pin
# Each input then loads the chip's driver with one cell and each output is driven by one, as the
# port budgets assume; without this an input could reach logic directly where no repair happened
# to buffer it (s2_valid in one build).
flow_repair "port buffers" {buffer_ports -inputs -outputs}

# Repair limits and legalize
# The limits are repaired on the placement's estimates with no margin: the ECO holds each limit with
# a margin on the extracted wires, as sign-off reads them.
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
