# Centring of the engines' clocks on the spine's registers
#
# Sourced by the clock stage, which centres them on placement estimates once the tree is built, and
# by the ECO stage, which trims them on the extracted wires. Placement estimates put the engines'
# clock pins 190 ps later than the routed trunk on Metal4 and Metal5, against 33 ps for the spine's
# median register, so after routing the engines' registers came about 100 ps early; global-route
# estimates put every clock pin 0.8 ns later than routed and centred worse (record R23).

# Release 1.8's engine from its clock pin to its registers at the slow corner, on sign-off's wires
# (run S23): 1.612 to 1.848 ns over a side of 1,370.88 um
set ::top_standard_engine_paths {1.612 1.848}
set ::top_standard_engine_side 1370.88

# Read an engine timing view's earliest and latest clock path to its registers at a clock slew, and
# whether they are estimates
# A view written from the placed engine has no clock tree and gives each path as a scalar of a few
# picoseconds. Its paths are then release 1.8's, scaled by the engines' sides. A view that gives no
# path at all stops the stage.
proc top_engine_clock_paths {slew} {
  set engine [top_engine_master]
  foreach lib $::env(SLOW_LIB_FILES) {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp [format {cell\s*\(\s*"?%s"?\s*\)} $engine] $text]} {
      continue
    }
    set paths {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
      if {![regexp $pattern $text -> template values]} {
        error "the engine view $lib has no $kind clock tree path"
      }
      set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
      if {[regexp $pattern $text -> index]} {
        lappend paths [top_interpolate [split $index ,] [split $values ,] $slew]
      } elseif {[llength [split $values ,]] == 1} {
        lappend paths [string trim $values]
      } else {
        error "the engine view $lib has no slew index for its $kind clock tree path"
      }
    }
    if {[lindex $paths 1] >= 0.05} {
      return [list {*}$paths 0]
    }
    set scale [expr {[top_engine_side] / $::top_standard_engine_side}]
    return [list {*}[lmap path $::top_standard_engine_paths {expr {$path * $scale}}] 1]
  }
  error "no $engine timing view among the slow libraries"
}

proc top_engine_side {} {
  set master [[lindex [top_engines] 0] getMaster]
  ord::dbu_to_microns [expr {max([$master getWidth], [$master getHeight])}]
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

# List the spine's registers' arrivals of core_clk at the slow corner, sorted
proc top_spine_arrivals {} {
  set engine [top_engine_master]
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
    set ref [get_property [get_property $pin instance] ref_name]
    if {$ref eq $engine || [string match RM_* $ref]} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  lsort -real $times
}

# The spine's registers' median arrival of core_clk at the slow corner
proc top_spine_median {} {
  set times [top_spine_arrivals]
  lindex $times [expr {[llength $times] / 2}]
}

# An engine's clock pin arrival, its registers' earliest, middle and latest arrival, and whether
# those are estimates
proc top_engine_arrivals {name} {
  set pin [get_pins $name/core_clk]
  set entry [get_property $pin arrival_max_rise]
  lassign [top_engine_clock_paths [get_property $pin slew_max_rise]] early late estimated
  list $entry [expr {$entry + $early}] [expr {$entry + ($early + $late) / 2.0}] [expr {$entry + $late}] $estimated
}

# Delay an engine's clock pin until the middle of its registers' arrivals is within 60 ps of TARGET
# The 60 ps are about half a buffer's delay. Buffers go in front of the clock pin one at a time, six
# at the most, and are dont_touch, so no repair resizes or removes them. Returns the count of buffers and the engine's last arrivals, as
# top_engine_arrivals gives them.
proc top_delay_engine {name target estimate} {
  set count 0
  while {1} {
    set arrivals [top_engine_arrivals $name]
    if {$target - [lindex $arrivals 2] < 0.06 || $count >= 6} {
      break
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $name/core_clk]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    incr count
    {*}$estimate
  }
  if {$count > 0} {
    set_dont_touch [get_cells ${name}_clock_delay*]
  }
  list $count {*}$arrivals
}

# Delay each engine's clock pin until the middle of its registers' arrivals meets the spine's median
# The engine's registers then spread about the spine's, and the hierarchy's skew is the larger of
# the two spreads plus the offset left, not their sum. Insertion delay stays that of the spine's
# latest register.
proc top_center_engine_clocks {estimate} {
  set median [top_spine_median]
  foreach engine [top_engines] {
    set name [$engine getName]
    lassign [top_engine_arrivals $name] entry early middle late
    puts [format "Engine %s: registers %.3f to %.3f ns, spine median %.3f ns, %.3f ns early" \
      $name $early $late $median [expr {$median - $middle}]]
    lassign [top_delay_engine $name $median $estimate] count entry early middle late
    puts [format "Engine %s: %d delay buffers, middle of its registers %.3f ns against the spine's %.3f ns" \
      $name $count $middle $median]
  }
  detailed_placement
}

# Centre the engines' registers and the spine's registers on each other, either side
# The engines' middles are compared with the spine's median. Where the spine comes early, as the HD
# engine's longer tree makes likely, buffers go in front of the spine's tree, one at a time, until
# its median is within 60 ps of the engines' mean middle; the engines are then delayed as above
# where they come early. The buffers are dont_touch, and the insertion delay stays that of the
# latest engine register.
proc top_balance_clocks {spine_root estimate} {
  set engines [lmap engine [top_engines] {$engine getName}]
  set middles {}
  foreach name $engines {
    lappend middles [lindex [top_engine_arrivals $name] 2]
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / double([llength $middles])}]
  set median [top_spine_median]
  puts [format "Engines' middles %s ns, mean %.3f ns; spine median %.3f ns" \
    [join [lmap middle $middles {format %.3f $middle}] {, }] $mean $median]

  # Delay the spine's tree
  # Its root buffer is dont_touch, and no buffer can be put in front of a dont_touch cell's pin, so
  # the mark is lifted while the delay goes in.
  set count 0
  set spine_cell [get_cells -of_objects [get_pins $spine_root]]
  unset_dont_touch $spine_cell
  while {$median < $mean - 0.06 && $count < 16} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $spine_root]] \
      -buffer_name core_clk_spine_delay -net_name core_clk_spine_delay
    incr count
    {*}$estimate
    set median [top_spine_median]
  }
  set_dont_touch $spine_cell
  if {$count > 0} {
    set_dont_touch [get_cells core_clk_spine_delay*]
  }
  puts [format "Spine: %d delay buffers, median %.3f ns against the engines' mean middle %.3f ns" $count $median $mean]

  # Delay the engines
  foreach name $engines {
    lassign [top_delay_engine $name $median $estimate] count entry early middle late estimated
    puts [format "Engine %s: %d delay buffers, registers %.3f to %.3f ns%s, middle %.3f ns against the spine's %.3f ns" \
      $name $count $early $late [expr {$estimated ? " (estimated)" : ""}] $middle $median]
  }
  detailed_placement
}

# Trim each engine's clock on the extracted wires: try each buffer in front of its clock pin and
# keep the one that brings the middle of its registers nearest the spine's median, while that gains
# more than 10 ps, at most twice. The trials are taken back; the kept buffers are dont_touch and the
# ECO's routing wires them.
proc top_trim_engine_clocks {} {
  set median [top_spine_median]
  foreach engine [top_engines] {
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
