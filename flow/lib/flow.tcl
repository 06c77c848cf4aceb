# Flow procedures

# Options of the router's own, by step
# The router's own options stand in the tools' hook that the layout stages name in LAYOUT_HOOK;
# the scripts here keep to OpenROAD's commands and take those options by step. A stage that asks
# for a step without the hook stops.
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

proc flow_tool_options {step} {
  if {[info commands ::layout_tool_options] eq ""} {
    error "no layout hook is loaded (LAYOUT_HOOK) for the step $step"
  }
  ::layout_tool_options $step
}

# Apply the router's own settings that every stage keeps, from the same hook
proc flow_tool_settings {} {
  if {[info commands ::layout_tool_settings] eq ""} {
    error "no layout hook is loaded (LAYOUT_HOOK) for the stage's settings"
  }
  ::layout_tool_settings
}

# Read the kit, the macros and both corners
proc flow_read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  set corners {slow fast}
  if {[info exists ::env(VIEW_CORNER)]} {
    set corners $::env(VIEW_CORNER)
  }
  define_corners {*}$corners
  set ::flow_corners $corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  set_thread_count $::env(NUM_CORES)
}

# Read the design, from the netlist or from the previous stage
proc flow_read_design {top} {
  if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
  } else {
    read_verilog $::env(NETLIST)
    link_design $top
  }
}

# Read constraints, stopping on any message
# A pattern that matches nothing is only a warning in the timer, which would leave a gap unseen.
proc flow_read_constraints {} {
  set ::sdc_test_free 1
  with_output_to_variable messages [list read_sdc $::env(SDC_FILE)]
  if {[string trim $messages] ne ""} {
    puts $messages
    error "constraints $::env(SDC_FILE) did not read cleanly"
  }
  flow_corner_rc
}

# Wire capacitance by corner, as sign-off extracts it
# Sign-off extracts each level with the kit's nominal rules and scales the wire capacitance of the
# result by corner: 1.12 times at the slow corner (max RC), 0.88 times at the fast corner (min RC),
# nominal at the typical one, with resistance nominal at all three. The flow's estimates, its
# repairs' extractions and its own extracted parasitics take the same factors, so that each corner
# is timed on the wires that sign-off times it on.
set ::flow_rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc flow_corner_scale {corner} {
  if {![dict exists $::flow_rc_scale $corner]} {
    error "corner $corner has no wire capacitance factor"
  }
  dict get $::flow_rc_scale $corner
}

# Set each corner's layer and wire values for estimates: the platform's, capacitance scaled
# The platform's script is read once per corner, with its two commands taking the corner and the
# scaled capacitance.
namespace eval ::flow_rc {
  variable corner
  variable scale
  proc scaled {arguments} {
    variable scale
    foreach option {-capacitance -h_capacitance -v_capacitance} {
      set index [lsearch -exact $arguments $option]
      if {$index >= 0} {
        lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
      }
    }
    return $arguments
  }
  proc set_layer_rc {args} {
    variable corner
    ::set_layer_rc {*}[scaled $args] -corner $corner
  }
  proc set_wire_rc {args} {
    variable corner
    ::set_wire_rc {*}[scaled $args] -corner $corner
  }
}

proc flow_corner_rc {} {
  foreach corner $::flow_corners {
    set ::flow_rc::corner $corner
    set ::flow_rc::scale [flow_corner_scale $corner]
    namespace eval ::flow_rc [list source $::env(PLATFORM_DIR)/setRC.tcl]
  }
  puts "Wire capacitance by corner: [join [lmap corner $::flow_corners {format "%s %.2f" $corner [flow_corner_scale $corner]}] {, }]"
}

# Repair limits, setup and hold on routed wires extracted as sign-off extracts them
# Each round extracts the routed design, repairs the limits and setup on the slow corner's wires,
# places the new and resized cells and routes what they changed. Hold is repaired only in a round
# whose limit and setup repairs changed nothing, since the nets that those repairs change lose their
# wires until the round's route, and hold read on them then asked for 118 buffers at 15 ends (record
# R27). The rounds end once a round changes no cell, or after six rounds. The router's own routed
# repair is not used, since it extracts with the router's extractor, which reads small nets up to a
# fifth heavier than sign-off's (record R27). HOLD_ARGS are more options of the hold repair.
proc flow_repair_routed {setup_margin hold_margin design_args {hold_args {}}} {
  for {set round 1} {$round <= 6} {incr round} {
    flow_extract_corners [file join $::env(RESULTS_DIR) repair]
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min]
    puts [format "Repair round %d: slow setup WNS %.3f ns, hold WNS %.3f ns" $round $setup $hold]
    global_route -start_incremental
    set changed [flow_repair "limits round $round" {repair_design {*}$design_args}]
    if {$setup < $setup_margin} {
      incr changed [flow_repair "setup round $round" {repair_timing -setup -setup_margin $setup_margin \
        {*}[flow_tool_options routed_repair]}]
    }
    if {$changed == 0 && $hold < $hold_margin} {
      incr changed [flow_repair "hold round $round" {repair_timing -hold -hold_margin $hold_margin \
        {*}[flow_tool_options routed_repair] {*}$hold_args}]
    }
    puts "Repair round $round: $changed cells inserted, resized or rewired"
    detailed_placement
    global_route -end_incremental
    if {$changed == 0} {
      break
    }
    detailed_route -output_drc $::env(RESULTS_DIR)/repair.drc -verbose 0
  }
  flow_extract_corners [file join $::env(RESULTS_DIR) repair]
  puts [format "After the repair rounds: slow setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max -corner slow] \
    [worst_slack -min]]
}

# Run one repair in the caller's frame and report what it changed
# Prints one line "Repaired LABEL: ..." with the cells that the repair inserted, removed and resized,
# by what they are (buffers and inverters, delay cells, other cells), the cell area that it added,
# and the slow corner's setup and the fast corner's hold before and after, which the repair tables
# (scripts/repair_edits.py) read. Returns the count of flow_count_edits.
proc flow_repair {label command} {
  set before [flow_cell_snapshot]
  set setup_before [worst_slack -max -corner slow]
  set hold_before [worst_slack -min -corner [lindex $::flow_corners end]]
  set count [uplevel 1 [list flow_count_edits $command]]
  set after [flow_cell_snapshot]
  set setup_after [worst_slack -max -corner slow]
  set hold_after [worst_slack -min -corner [lindex $::flow_corners end]]
  puts "Repaired $label: [flow_snapshot_change $before $after]; setup [format %.3f $setup_before] to\
    [format %.3f $setup_after] ns, hold [format %.3f $hold_before] to [format %.3f $hold_after] ns"
  return $count
}

# Repair setup, then hold to HOLD_MARGIN, behind the clock tree, then legalize, check and save
# the clock stage. HOLD_ARGS are more options of the hold repair.
proc flow_finish_clock {hold_margin {hold_args {}}} {
  flow_repair setup {repair_timing -setup}
  flow_repair hold {repair_timing -hold -hold_margin $hold_margin {*}$hold_args}
  detailed_placement
  check_placement -verbose
  flow_connect_supplies

  flow_check_constraints
  flow_check_supplies
  spare_check
  flow_report_timing clock
  flow_save clock
}

# Map each core cell (spares and spacers aside) to its master and area
proc flow_cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$master getType] eq "CORE_SPACER" \
      || [string match spare_c* [$inst getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] \
      [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
  }
  return $cells
}

# Say what changed between two snapshots: cells inserted and removed by kind, cells resized, area
proc flow_snapshot_change {before after} {
  set kinds {buffer delay other}
  foreach kind $kinds {
    set inserted($kind) 0
    set inserted_area($kind) 0.0
    set removed($kind) 0
    set removed_area($kind) 0.0
  }
  set resized 0
  set resized_area 0.0
  dict for {name cell} $after {
    lassign $cell master area
    if {![dict exists $before $name]} {
      set kind [flow_cell_kind $master]
      incr inserted($kind)
      set inserted_area($kind) [expr {$inserted_area($kind) + $area}]
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      incr resized
      set resized_area [expr {$resized_area + $area - [lindex [dict get $before $name] 1]}]
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lassign $cell master area
      set kind [flow_cell_kind $master]
      incr removed($kind)
      set removed_area($kind) [expr {$removed_area($kind) + $area}]
    }
  }
  set total [expr {$resized_area}]
  set parts {}
  foreach kind $kinds {
    set total [expr {$total + $inserted_area($kind) - $removed_area($kind)}]
    lappend parts [format "%s inserted %d (%.0f um2) removed %d (%.0f um2)" $kind $inserted($kind) \
      $inserted_area($kind) $removed($kind) $removed_area($kind)]
  }
  format "%s, resized %d (%+.0f um2), area %+.0f um2" [join $parts ", "] $resized $resized_area $total
}

proc flow_cell_kind {master} {
  if {[string match sg13g2_dly* $master]} {
    return delay
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return buffer
  }
  return other
}

# Run a repair command in the caller's frame and count the cells that it inserted, resized or rewired
# The command's messages are printed as they would be.
proc flow_count_edits {command} {
  uplevel 1 [list with_output_to_variable ::flow_edit_log $command]
  puts -nonewline $::flow_edit_log
  set count 0
  foreach pattern {{Inserted (\d+) (?:hold )?buffers} {Resized (\d+) instances} {Cloned (\d+) instances} {Swapped pins on (\d+) instances}
    {Removed (\d+) buffers}} {
    foreach {match number} [regexp -all -inline $pattern $::flow_edit_log] {
      incr count $number
    }
  }
  return $count
}

# Extract the routed wires once with the kit's nominal rules and read them at each corner of the
# session with that corner's capacitance, as sign-off does (its SPEF's capacitance unit carries the
# factor). Writes PREFIX.def, PREFIX.spef (nominal) and PREFIX_CORNER.spef for the slow, typical and
# fast corners.
# The layout goes out as DEF to OpenROAD's extractor, the one that sign-off runs: the router's own
# extractor also prices via, patch and pin-access metal, and read small nets 3 to 22% heavier than
# sign-off on the same layout (record R27).
proc flow_extract_corners {prefix} {
  write_def $prefix.def
  set log $prefix.extract.log
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {[catch {exec env EXTRACT_DEF=$prefix.def EXTRACT_SPEF=$prefix.spef EXTRACT_RULES=$rules \
      openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit flow/lib/extract.tcl >& $log} error]} {
    error "extraction of $prefix.def failed ($error); see $log"
  }
  if {![file exists $prefix.spef] || [file size $prefix.spef] == 0} {
    error "extraction of $prefix.def wrote no SPEF; see $log"
  }
  set handle [open $prefix.spef]
  set text [read $handle]
  close $handle
  set unit "*C_UNIT 1 PF"
  set at [string first $unit $text]
  if {$at < 0} {
    error "$prefix.spef has no capacitance unit line '$unit'"
  }
  foreach corner {slow typ fast} {
    set scale [flow_corner_scale $corner]
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [string replace $text $at [expr {$at + [string length $unit] - 1}] "*C_UNIT $scale PF"]
    close $handle
  }
  foreach corner $::flow_corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  puts "Read the extracted wires at [join [lmap corner $::flow_corners {format "%s %.2f" $corner [flow_corner_scale $corner]}] {, }] times their capacitance"
  flow_constraints_on_wires
}

# Read the constraints again once the wires are read, behind a clock tree
# The port budgets count from the register nearest each clock's mean arrival, which the constraints
# pick as they are read; picked on the estimates, it sat 35 to 39 ps from the mean on the extracted
# wires, and sign-off picks it on those (record R27). A first timing update prints the estimator's
# notes here, not into the constraints' reading.
proc flow_constraints_on_wires {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    worst_slack -max
    flow_constraints_after_tree
  }
}

# Stop on unconstrained endpoints and other gaps
# The spare flops' clock pins are tied off on purpose, so the timer's list of unclocked pins may
# hold them and nothing else; every other line stops the flow.
proc flow_check_constraints {} {
  with_output_to_variable report {check_setup -verbose}
  set report [flow_drop_spare_clocks $report]
  if {[string trim $report] ne ""} {
    puts $report
    error "the constraints leave paths or clocks unchecked"
  }
  puts "Constraints cover every endpoint"
}

# Take the spare flops' clock pins out of the timer's unclocked list, and the list's heading with
# them where they were all that it held
proc flow_drop_spare_clocks {report} {
  set kept {}
  set heading ""
  set others {}
  foreach line [concat [split $report \n] [list ""]] {
    if {$heading ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {![regexp {^spare_c\d+_dff/CLK$} $pin]} {
        lappend others $line
      }
      continue
    }
    if {$heading ne "" && [llength $others] > 0} {
      lappend kept $heading {*}$others
    }
    set heading ""
    set others {}
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
      set heading $line
    } else {
      lappend kept $line
    }
  }
  join $kept \n
}

# Fill every row gap with the kit's decap cells first and filler cells in what is left
# The filler step takes the widest cell that fits a gap first, so a gap of four sites or more gets
# decap cells and only its remainder of one to three sites gets filler cells; the filler cells of
# four and eight sites are left out, since the decap cells take their places. Decap cells carry
# Metal1 supply shapes well inside the cell, so a detailed route always follows this step.
proc flow_fill {} {
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr counts [$master getName]
    }
  }
  puts "Fill: [join [lmap {name count} $counts {list $count $name}] {, }]"
}

# Join every cell's supply pins to the design's nets
proc flow_connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

# Stop on a supply pin off its net or a supply net that does not reach the grid
proc flow_check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "Every supply pin reaches the grid"
}

# Stop on a macro off the core, off the grid, or overlapping another
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni [flow_allowed_orients [$macro getMaster]]} {
      error "macro $name has an orientation that its master does not allow"
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "[llength $macros] macros are legal"
}

# List orientations that a master's symmetry allows
proc flow_allowed_orients {master} {
  set allowed {R0}
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$master getSymmetryR90]} {
    lappend allowed R90 MXR90
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
      lappend allowed R270 MYR90
    }
  }
  return $allowed
}

# Find instances of masters that match a pattern
proc flow_instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command flow_by_name $found]
}

proc flow_by_name {a b} {
  string compare [$a getName] [$b getName]
}

# Report area figures of the design: logic cells (spares and physical cells aside), macros, spares
# Filler and decap cells are spacers, not counted; tap and antenna cells count with the logic.
proc flow_areas {} {
  set cells 0.0
  set macros 0.0
  set spares 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match spare_c* [$inst getName]]} {
      set spares [expr {$spares + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros $spares
}

# Write the database and DEF of a stage
# Place every signal pin at its box in a pin table of scripts/pin_order.py
proc flow_place_pins {file} {
  set block [ord::get_db_block]
  set placed {}
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 11} {
      error "$file: not a line of a pin table: $line"
    }
    lassign $fields pin net direction use edge place layer x1 y1 x2 y2
    if {[$block findBTerm $pin] eq "NULL"} {
      error "$file: $pin is no port of [$block getName]"
    }
    if {[dict exists $placed $pin]} {
      error "$file: $pin has more than one shape"
    }
    place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
    dict set placed $pin 1
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "$file: no place for port [$bterm getName]"
    }
  }
  puts "Placed [dict size $placed] pins from $file"
}

proc flow_save {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
  puts "Saved $stage"
}

# Report slow-corner timing of a stage
proc flow_report_timing {stage} {
  set file $::env(RESULTS_DIR)/$stage.timing.rpt
  set worst [worst_slack -max -corner slow]
  set total [total_negative_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  lassign [flow_areas] cell_area macro_area spare_area
  set cells 0
  set macros 0
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[string match spare_c* [$inst getName]]} {
      incr spares
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      incr cells
    }
  }
  set summary [format "slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns; %d cells of %.0f um2, %d macros, %d spare cells of %.0f um2 aside" \
    $worst $total $hold $cells $cell_area $macros $spares $spare_area]
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout slew cap} > $file
  report_checks -path_delay min -corner fast -group_path_count 5 >> $file
  set handle [open $file a]
  puts $handle $summary
  puts $handle [flow_worst_paths 20]
  close $handle
  puts $summary
  puts [flow_worst_paths 10]
}

# List the worst setup paths at the slow corner with their logic levels
proc flow_worst_paths {count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count -sort_by_slack] {
    set levels -1
    foreach point [get_property $path_end points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr levels
      }
    }
    lappend rows [list [get_property $path_end slack] $levels \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  set lines [list [format "%9s %6s  %s" slack levels "start -> end"]]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack levels start end
    lappend lines [format "%9.3f %6d  %s -> %s" $slack $levels $start $end]
  }
  join $lines \n
}

# Read constraints again once the tree is built
# Port budgets then count from the tree's mean arrival at the port registers.
proc flow_constraints_after_tree {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  with_output_to_variable messages [list read_sdc $::env(SDC_FILE)]
  if {[string trim $messages] ne ""} {
    puts $messages
    error "constraints $::env(SDC_FILE) did not read cleanly after the tree"
  }
}

# Write the block's abstract and the timing view of one corner
proc flow_write_views {corner} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # State the mirror symmetry, so the top may place mirrored copies
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "abstract $lef has no block class"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  puts "Wrote the abstract and the $corner timing view"
}

# Check a routed layout's antennas with OpenROAD's check, the one that sign-off runs, and list the
# pins that it finds in violation as {net instance pin}
# The layout goes out as DEF; the check's report is PREFIX.antenna.rpt. Stops where the check does
# not run, writes no report, or its report holds a violation under no pin.
proc flow_signoff_antennas {prefix} {
  write_def $prefix.def
  set report $prefix.antenna.rpt
  file delete $report
  if {[catch {exec env ANTENNA_DEF=$prefix.def ANTENNA_REPORT=$report \
      openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit flow/lib/antennas.tcl >& $prefix.antenna.log} error]} {
    error "antenna check of $prefix.def failed ($error); see $prefix.antenna.log"
  }
  if {![file exists $report]} {
    error "antenna check of $prefix.def wrote no report; see $prefix.antenna.log"
  }
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set net ""
  set pin ""
  set flagged {}
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "$report: a violation under no net or pin: $line"
      }
      set at [string last / $pin]
      set entry [list $net [string range $pin 0 [expr {$at - 1}]] [string range $pin [expr {$at + 1}] end]]
      if {$entry ni $flagged} {
        lappend flagged $entry
      }
    }
  }
  return $flagged
}

# Protect each pin that sign-off's antenna check flags with a diode beside it, and route again,
# until the check finds none, in three rounds at most
proc flow_protect_flagged_pins {prefix diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set count 0
  for {set round 1} {$round <= 3} {incr round} {
    set flagged [flow_signoff_antennas $prefix]
    puts "Antenna check as sign-off's, round $round: [llength $flagged] pins in violation"
    if {[llength $flagged] == 0} {
      return
    }
    remove_fillers
    global_route -start_incremental
    foreach entry $flagged {
      lassign $entry net_name inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "the antenna check names a pin $inst_name/$pin_name that the layout does not have"
      }
      set iterm [$inst findITerm $pin_name]
      lassign [$iterm getAvgXY] found x y
      set cell [odb::dbInst_create $block $diode_master "antenna_checked_[incr count]"]
      [$cell findITerm A] connect [$iterm getNet]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      puts "Antenna diode [$cell getName] at $inst_name/$pin_name on $net_name"
    }
    detailed_placement
    global_route -end_incremental
    flow_fill
    flow_connect_supplies
    detailed_route -output_drc $prefix.drc -verbose 0
  }
  set flagged [flow_signoff_antennas $prefix]
  if {[llength $flagged] > 0} {
    error "sign-off's antenna check still flags [llength $flagged] pins after three rounds of diodes"
  }
}
