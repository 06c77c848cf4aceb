# Centring of the engines' clocks on the spine's registers
#
# Sourced by the clock stage, which centres them on placement estimates once the tree is built, and
# by the ECO stage, which trims them on the extracted wires. Placement estimates put the engines'
# clock pins 190 ps later than the routed trunk on Metal4 and Metal5, against 33 ps for the spine's
# median register, so after routing the engines' registers came about 100 ps early; global-route
# estimates put every clock pin 0.8 ns later than routed and centred worse (record R23).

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
proc top_center_engine_clocks {estimate} {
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
      {*}$estimate
    }
    if {$count > 0} {
      set_dont_touch [get_cells ${name}_clock_delay*]
    }
    puts [format "Engine %s: %d delay buffers, middle of its registers %.3f ns against the spine's %.3f ns" \
      $name $count $middle $median]
  }
  detailed_placement
}

# Trim each engine's clock on the extracted wires: try each buffer in front of its clock pin and
# keep the one that brings the middle of its registers nearest the spine's median, while that gains
# more than 10 ps, at most twice. The trials are taken back; the kept buffers are dont_touch and the
# ECO's routing wires them.
proc top_trim_engine_clocks {} {
  set median [top_spine_median]
  foreach engine [flow_instances_of trk_engine] {
    set name [$engine getName]
    for {set step 1} {$step <= 2} {incr step} {
      set pin [get_pins $name/core_clk]
      set shift [top_engine_shift $pin $median]
      set best ""
      set best_shift $shift
      foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
        begin_trial
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${name}_clock_trim \
          -net_name ${name}_clock_trim
        set tried [top_engine_shift [get_pins $name/core_clk] $median]
        end_trial -undo
        if {abs($tried) < abs($best_shift)} {
          set best $cell
          set best_shift $tried
        }
      }
      puts [format "Engine %s: middle of its registers %.3f ns from the spine's median %.3f ns%s" $name \
        [expr {-$shift}] $median [expr {$best eq "" ? "" : [format ", %s would leave %.3f ns" $best [expr {-$best_shift}]]}]]
      if {$best eq "" || abs($shift) - abs($best_shift) <= 0.01} {
        break
      }
      insert_buffer -buffer_cell $best -load_pins [list $pin] -buffer_name ${name}_clock_trim \
        -net_name ${name}_clock_trim
      set_dont_touch [get_cells ${name}_clock_trim*]
      puts "Engine $name: trimmed with $best"
    }
  }
  detailed_placement
}

# How far the middle of an engine's registers comes before the spine's median, from its clock pin
proc top_engine_shift {pin median} {
  set entry [get_property $pin arrival_max_rise]
  lassign [top_engine_clock_paths [get_property $pin slew_max_rise]] early late
  expr {$median - ($entry + ($early + $late) / 2.0)}
}
