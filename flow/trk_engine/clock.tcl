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
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
flow_constraints_after_tree

# Repair setup, then hold with margin at the SRAM pins
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
flow_connect_supplies

flow_check_constraints
flow_check_supplies
spare_check
flow_report_timing clock
flow_save clock
