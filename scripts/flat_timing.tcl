# Flat timing across the hierarchy

source scripts/hier_timing.tcl

# Pick the check of the corner
set corner $::env(TIMING_CORNER)
switch $corner {
  slow {
    set delay max
    set check setup
  }
  fast {
    set delay min
    set check hold
  }
  default {
    error "corner $corner is neither slow nor fast"
  }
}
set mode [file rootname [file tail $::env(SDC_FILE)]]
set top $::env(DESIGN_NAME)
set blocks $::env(BLOCK_INSTANCES)
puts "Timing $check of $top flat at the $corner corner in mode $mode"

# Read the design with every block instance linked to its netlist
hier_read_libraries
hier_read_design $top $blocks
hier_read_parasitics $blocks
hier_check_parasitics
hier_read_constraints

# Name the part of the hierarchy that a pin lies in
proc flat_place {name blocks} {
  foreach inst $blocks {
    if {[string first "$inst/" $name] == 0} {
      return $inst
    }
  }
  return top
}

# Sort a path into inside a block, across a block's edge, or inside the top
proc flat_kind {path_end blocks} {
  set places {}
  foreach point [get_property $path_end points] {
    set place [flat_place [get_full_name [get_property $point pin]] $blocks]
    if {$place ni $places} {
      lappend places $place
    }
  }
  if {[llength $places] > 1} {
    return boundary
  }
  if {$places eq "top"} {
    return top
  }
  return block
}

# Find the worst paths of one kind
proc flat_paths {kind delay blocks args} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 50 \
      -endpoint_path_count 3 {*}$args] {
    if {[flat_kind $path_end $blocks] eq $kind} {
      lappend found $path_end
    }
  }
  return $found
}

# Split the cells between the blocks and the top
set top_cells {}
foreach inst $blocks {
  set block_cells($inst) {}
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set place [flat_place [get_full_name $cell] $blocks]
  if {$place eq "top"} {
    lappend top_cells $cell
  } else {
    lappend block_cells($place) $cell
  }
}
if {![llength $top_cells]} {
  error "no cell of $top lies outside [join $blocks {, }]"
}

# Collect the worst paths of each kind
set paths(block) {}
foreach inst $blocks {
  if {![llength $block_cells($inst)]} {
    error "instance $inst holds no cell"
  }
  lappend paths(block) {*}[flat_paths block $delay $blocks -from $block_cells($inst) -to $block_cells($inst)]
}
set edge_pins {}
foreach inst $blocks {
  lappend edge_pins {*}[get_pins $inst/*]
}
set paths(boundary) [flat_paths boundary $delay $blocks -through $edge_pins]
set paths(top) [flat_paths top $delay $blocks -from [concat $top_cells [all_inputs]] \
  -to [concat $top_cells [all_outputs]]]

# Measure the whole design
set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
set failing [sta::endpoint_violation_count $delay]
set label ""
if {[info exists ::env(PARASITICS_ESTIMATED)] && $::env(PARASITICS_ESTIMATED)} {
  set label " (development figures on placement estimates)"
}
set summary [format "Flat %s %s %s: WNS %.3f ns, TNS %.3f ns, %d violating endpoints%s" \
  $corner $check $mode $worst $total $failing $label]

# List the worst paths by kind
set titles {block "inside a block" boundary "across a block's edge" top "inside the top"}
set lines [list $summary]
foreach {kind title} $titles {
  set rows {}
  foreach path_end $paths($kind) {
    lappend rows [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] $path_end]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 9]
  set paths($kind) [lmap row $rows {lindex $row 3}]
  if {![llength $rows]} {
    lappend lines "Worst $check paths $title: none found"
    continue
  }
  lappend lines "Worst $check paths $title: [format %.3f [lindex $rows 0 0]] ns"
  lappend lines [format "%9s  %s" slack "start -> end"]
  foreach row $rows {
    lassign $row slack start end
    lappend lines [format "%9.3f  %s -> %s" $slack $start $end]
  }
}
set table [join $lines \n]
puts $table

# Write the tables and the worst path of each kind in full
set file $::env(RESULTS_DIR)/flat_${corner}_${mode}.rpt
set handle [open $file w]
puts $handle $table
close $handle
foreach {kind title} $titles {
  if {![llength $paths($kind)]} {
    continue
  }
  set path_end [lindex $paths($kind) 0]
  set handle [open $file a]
  puts $handle "\nWorst $check path $title"
  close $handle
  report_checks -path_delay $delay -from [get_property $path_end startpoint] \
    -to [get_property $path_end endpoint] -fields {slew cap fanout} >> $file
}
puts "Wrote $file"

# Fail on a violation
if {$failing > 0} {
  error [format "%d endpoints violate %s at the %s corner in mode %s (WNS %.3f ns, TNS %.3f ns)" \
    $failing $check $corner $mode $worst $total]
}
puts "Flat $check at the $corner corner in mode $mode is met"
