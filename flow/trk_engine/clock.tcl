# Engine clock tree

source flow/trk_engine/setup.tcl

# Find the logic bands that the memory strips cut off from each other
# Metal2 and Metal4, the vertical layers, are blocked over the memories, so a clock wire between
# two bands runs round the east end of the strip between them. Each band is a region
# {x_east y_low y_high}, and everything east of the strips is the open column.
proc engine_clock_bands {} {
  set block [ord::get_db_block]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend strips [list [$box yMin] [$box yMax] [$box xMax]]
    }
  }
  set strips [lsort -integer -index 0 $strips]
  set bands {}
  foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
    lassign $lower - low_top low_east
    lassign $upper up_bottom - up_east
    if {$up_bottom - $low_top > [ord::microns_to_dbu 20.0]} {
      lappend bands [list [expr {max($low_east, $up_east)}] $low_top $up_bottom]
    }
  }
  return $bands
}

# Give each band's sinks of a clock net a buffer of their own at the band's east end
# The tree then builds each band's branch inside the band, and joins the branches in the open
# column, so no wire that its delay estimate counts as straight has to run round a strip.
proc engine_split_clock_net {net bands} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 10.0]
  set buffer [[ord::get_db] findMaster sg13g2_buf_8]
  set band_sinks [lrepeat [llength $bands] {}]
  set driver_band -1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set index 0
    foreach band $bands {
      lassign $band east low high
      if {$x < $east + $margin && $y > $low - $margin && $y < $high + $margin} {
        if {[$iterm isOutputSignal]} {
          set driver_band $index
        } else {
          lset band_sinks $index [concat [lindex $band_sinks $index] [list $iterm]]
        }
        break
      }
      incr index
    }
  }
  set index 0
  foreach band $bands sinks $band_sinks {
    if {[llength $sinks] > 0 && $index != $driver_band} {
      lassign $band east low high
      set name "[$net getName]_band$index"
      set band_net [odb::dbNet_create $block $name]
      set cell [odb::dbInst_create $block $buffer "${name}_buffer"]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $band_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $band_net
      }
      $cell setLocation [expr {$east + $margin}] [expr {($low + $high) / 2}]
      $cell setPlacementStatus PLACED
      set_dont_touch [get_cells [$cell getName]]
      puts "Clock net [$net getName]: [llength $sinks] sinks of band $index behind [$cell getName]"
    }
    incr index
  }
}

# Split the clock and every gated clock by band
set bands [engine_clock_bands]
set clock_nets [list [[ord::get_db_block] findNet core_clk]]
foreach gate [flow_instances_of sg13g2_slgcp_1] {
  lappend clock_nets [[$gate findITerm GCLK] getNet]
}
foreach net $clock_nets {
  engine_split_clock_net $net $bands
}
detailed_placement

# Build the tree within the kit's fanout limit of 8, with a quarter of the specification's skew for the engine
# Leaf clusters span up to 100 um: within 60 um the tree's 1,552 leaf buffers drove 3.7 registers
# each, since each gated clock's registers and each band's lie apart; at 100 um the clusters fill
# towards the fanout limit and the tree took 1,438 buffers in place of 1,957, 6,633 um2 less, with
# its skew within the limit (runs AE1 and AE3 of record R28).
flow_repair "clock tree" {clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.15}
flow_constraints_after_tree

# Repair setup, then hold, on the placement's estimates behind the tree
# The plan (record R28, part 2): on the 200 worst routed endpoints the estimates here read setup
# 0.105 ns better than routing on average, the placement's wires being right in sum (capacitance
# within 0.1%) but 11% light on the worst paths' nets. Setup is repaired with no margin of the
# flow's own, since the repair aims 1 to 1.5% of the period beyond the target on a placement and
# gives the rest back for area (the router's settings); the route stage read +0.207 ns, and the ECO
# repairs the last 3 ps on extracted wires. Margins of 0.1 and 0.3 ns here, with hold left to the
# global routes, each cost the engine 1,834 to 2,645 um2 more at the ECO (runs AE6 and AE7).
# Hold moves by up to +0.083 ns from here to routing on its 200 worst routed endpoints, so it is
# repaired to the target of +0.05 ns with 0.05 ns for that move: most of these ends are scan hops
# and memory data and address pins, whose delay cells are placed best before routing.
estimate_parasitics -placement
flow_finish_clock 0.1
