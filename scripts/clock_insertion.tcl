# Clock insertion delay and skew through the hierarchy

source scripts/hier_timing.tcl

set corner $::env(TIMING_CORNER)
set top $::env(DESIGN_NAME)
set blocks $::env(BLOCK_INSTANCES)
set macros $::env(MACRO_CELLS)
puts "Measuring clock insertion of $top at the $corner corner with $::env(SDC_FILE)"

# Read the design with every block instance linked to its netlist
hier_read_libraries
hier_read_design $top $blocks
hier_read_parasitics $blocks
hier_check_parasitics
hier_read_constraints

# Read the late arrival of the clock's edge at a pin, less the edge's time at the source
proc clock_latency {pin clock mark edge_time} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock $mark)"
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string first $head $line] != 0} {
      continue
    }
    if {![regexp {r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      error "arrival line '$line' at [get_full_name $pin] could not be read"
    }
    set late {}
    foreach value [list $rise_late $fall_late] {
      if {[string is double -strict $value]} {
        lappend late $value
      }
    }
    if {![llength $late]} {
      error "$clock reaches [get_full_name $pin] with no arrival"
    }
    return [expr {[tcl::mathfunc::max {*}$late] - $edge_time}]
  }
  error "$clock has no arrival at [get_full_name $pin]"
}

# Measure a clock at its registers and at the memories' clock pins
proc clock_measure {name macros} {
  set clock [lindex [get_clocks $name] 0]
  set waveform [$clock waveform]
  set latencies [dict create register {} memory {}]
  foreach {edge mark time} [list rise ^ [lindex $waveform 0] fall v [lindex $waveform 1]] {
    set edge_time [sta::time_sta_ui $time]
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      set kind register
      if {[get_property [get_property $pin instance] ref_name] in $macros} {
        set kind memory
      }
      dict set latencies $kind [get_full_name $pin] [clock_latency $pin $name $mark $edge_time]
    }
  }

  # Take memories' clock pins that the register search leaves out
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $macros} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      set pin_name [get_full_name $pin]
      if {![get_property $pin is_clock] || [dict exists $latencies memory $pin_name]} {
        continue
      }
      if {$name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
      }
      dict set latencies memory $pin_name [clock_latency $pin $name ^ [sta::time_sta_ui [lindex $waveform 0]]]
    }
  }
  return $latencies
}

# Sum up one group of pins
proc clock_summary {name kind pins} {
  set sorted [lsort -stride 2 -index 1 -real $pins]
  lassign [lrange $sorted 0 1] first_pin first
  lassign [lrange $sorted end-1 end] last_pin last
  list [format "%-9s %-9s %6d pins, insertion %.3f to %.3f ns, skew %.3f ns" \
    $name $kind [dict size $pins] $first $last [expr {$last - $first}]] $first $last $first_pin $last_pin
}

set label ""
if {[info exists ::env(PARASITICS_ESTIMATED)] && $::env(PARASITICS_ESTIMATED)} {
  set label "Development figures: placement estimates, no clock tree"
}

# Measure each clock
set limited $::env(LIMITED_CLOCK)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set lines {}
if {$label ne ""} {
  lappend lines $label
}
set failures {}
foreach name [concat $limited $::env(OTHER_CLOCKS)] {
  set latencies [clock_measure $name $macros]
  if {![dict size [dict get $latencies register]]} {
    lappend lines [format "%-9s register  none found" $name]
    if {$name eq $limited} {
      lappend failures "no register of $name was found"
    }
    continue
  }

  # Count registers of the top and of each block, with each place's earliest and latest arrival
  set places [dict create top 0]
  set spans [dict create]
  foreach inst $blocks {
    dict set places $inst 0
  }
  dict for {pin time} [dict get $latencies register] {
    set place top
    foreach inst $blocks {
      if {[string first "$inst/" $pin] == 0} {
        set place $inst
      }
    }
    dict incr places $place
    if {![dict exists $spans $place]} {
      dict set spans $place [list $time $pin $time $pin]
    }
    lassign [dict get $spans $place] early early_pin late late_pin
    if {$time < $early} {
      set early $time
      set early_pin $pin
    }
    if {$time > $late} {
      set late $time
      set late_pin $pin
    }
    dict set spans $place [list $early $early_pin $late $late_pin]
  }

  lassign [clock_summary $name register [dict get $latencies register]] line first last first_pin last_pin
  lappend lines $line
  lappend lines "          registers by place: [join [lmap {place count} $places {list $place $count}] {, }]"
  lappend lines "          earliest $first_pin, latest $last_pin"
  foreach place [dict keys $places] {
    if {![dict exists $spans $place]} {
      continue
    }
    lassign [dict get $spans $place] early early_pin late late_pin
    set entry ""
    if {$place ne "top"} {
      # The block's clock enters at the loads of its clock port's net inside it
      set entries {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $place/$name]] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] ne "output"} {
          lappend entries [clock_latency $load $name ^ [sta::time_sta_ui [lindex [[lindex [get_clocks $name] 0] waveform] 0]]]
        }
      }
      if {[llength $entries]} {
        set entry [format ", entry %.3f ns" [tcl::mathfunc::min {*}$entries]]
      }
    }
    lappend lines [format "          %-10s %.3f to %.3f ns, spread %.3f ns%s; earliest %s, latest %s" $place $early $late \
      [expr {$late - $early}] $entry $early_pin $late_pin]
  }
  if {[dict size [dict get $latencies memory]]} {
    lappend lines [lindex [clock_summary $name memory [dict get $latencies memory]] 0]
  } else {
    lappend lines [format "%-9s memory    none found" $name]
  }

  # Hold the limited clock to its limits
  if {$name eq $limited} {
    if {$last > $insertion_limit} {
      lappend failures [format "%s insertion %.3f ns is over %.3f ns" $name $last $insertion_limit]
    }
    if {$last - $first > $skew_limit} {
      lappend failures [format "%s skew %.3f ns is over %.3f ns" $name [expr {$last - $first}] $skew_limit]
    }
  }
}
set table [join $lines \n]
puts $table

set file $::env(RESULTS_DIR)/clock_insertion_${corner}.rpt
set handle [open $file w]
puts $handle $table
foreach failure $failures {
  puts $handle "Failed: $failure"
}
close $handle
puts "Wrote $file"

if {[llength $failures]} {
  foreach failure $failures {
    puts "Failed: $failure"
  }
  error "clock insertion at the $corner corner misses [llength $failures] limits"
}
puts "Clock insertion and skew of $limited at the $corner corner are within limits"
