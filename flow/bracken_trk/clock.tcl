# Top clock tree

source flow/bracken_trk/setup.tcl

# Route the trunk with double width and spacing on Metal4 and Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# Build the trees within the kit's fanout limit of 8 and the specification's skew
# The engines' own latency stands in their timing views, as their clock pins' earliest and latest
# paths to their registers, but the tree counts each clock pin as one sink and leaves the engines'
# registers early against the spine's: in run S5 they came 0.32 ns before the latest spine register
# and the skew through the hierarchy reached 0.598 ns. A tighter -max_skew (0.2 or 0.3 ns) made
# the tree 0.2 to 0.4 ns later as a whole and kept the engines as early, so the tree keeps the
# whole limit and the engines' clocks are centred on the spine's registers below.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -apply_ndr root_only -max_skew 0.6
flow_constraints_after_tree
estimate_parasitics -placement

# Read an engine timing view's earliest and latest clock path to its registers at a clock slew
proc top_engine_clock_paths {slew} {
  foreach lib $::env(SLOW_LIB_FILES) {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {cell\s*\(\s*"?trk_engine"?\s*\)} $text]} {
      continue
    }
    set paths {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
      if {![regexp $pattern $text -> template values]} {
        error "the engine view $lib has no $kind clock tree path"
      }
      set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
      if {![regexp $pattern $text -> index]} {
        error "the engine view $lib has no slew index for its $kind clock tree path"
      }
      lappend paths [top_interpolate [split $index ,] [split $values ,] $slew]
    }
    return $paths
  }
  error "no engine timing view among the slow libraries"
}

proc top_interpolate {xs ys x} {
  if {$x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $ys end]
}

# The spine's registers' median arrival of core_clk at the slow corner
proc top_spine_median {} {
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
    set ref [get_property [get_property $pin instance] ref_name]
    if {$ref eq "trk_engine" || [string match RM_* $ref]} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  set times [lsort -real $times]
  lindex $times [expr {[llength $times] / 2}]
}

# Delay each engine's clock pin until the middle of its registers' arrivals meets the spine's median
# The engine's registers then spread about the spine's, and the hierarchy's skew is the larger of
# the two spreads plus the offset left, not their sum. Buffers go in front of the clock pin one at a
# time while the middle is more than 60 ps early, about half a buffer's delay; they are dont_touch,
# so no repair resizes or removes them. Insertion delay stays that of the spine's latest register.
proc top_center_engine_clocks {} {
  set median [top_spine_median]
  foreach engine [flow_instances_of trk_engine] {
    set name [$engine getName]
    set count 0
    while {1} {
      set pin [get_pins $name/core_clk]
      set entry [get_property $pin arrival_max_rise]
      lassign [top_engine_clock_paths [get_property $pin slew_max_rise]] early late
      set middle [expr {$entry + ($early + $late) / 2.0}]
      set shift [expr {$median - $middle}]
      if {$count == 0} {
        puts [format "Engine %s: registers %.3f to %.3f ns, spine median %.3f ns, %.3f ns early" \
          $name [expr {$entry + $early}] [expr {$entry + $late}] $median $shift]
      }
      if {$shift < 0.06 || $count >= 6} {
        break
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      incr count
      estimate_parasitics -placement
    }
    if {$count > 0} {
      set_dont_touch [get_cells ${name}_clock_delay*]
    }
    puts [format "Engine %s: %d delay buffers, middle of its registers %.3f ns against the spine's %.3f ns" \
      $name $count $middle $median]
  }
  detailed_placement
}
top_center_engine_clocks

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
