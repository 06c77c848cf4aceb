# Hierarchy timing procedures

# Read the kit's views and one corner's Liberty
# The block's abstract is left out, so that its instances can only link to its netlist.
proc hier_read_libraries {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set_thread_count $::env(NUM_CORES)
}

# Read the netlists and stop on an instance that is not linked
proc hier_read_design {top blocks} {
  foreach netlist $::env(NETLISTS) {
    if {![file exists $netlist]} {
      error "netlist $netlist does not exist"
    }
    read_verilog $netlist
  }
  link_design -hier $top

  foreach name $blocks {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
      error "instance $name is not in $top"
    }
    if {![get_property $inst is_hierarchical]} {
      error "instance $name is linked to a cell of [get_property $inst ref_name], not to its netlist"
    }
  }

  set leaves 0
  set loose 0
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    incr leaves
    set model [get_property $inst liberty_cell]
    if {$model eq "" || $model eq "NULL"} {
      puts "Instance [get_full_name $inst] of [get_property $inst ref_name] has no timing model"
      incr loose
    }
  }
  if {$loose > 0} {
    error "$loose instances are not linked to a timing model"
  }
  puts "Linked $top with $leaves leaf instances; [join $blocks {, }] from their own netlist"
}

# Read the top's parasitics and the block's under each instance
proc hier_read_parasitics {blocks} {
  foreach spef [list $::env(TOP_SPEF) $::env(BLOCK_SPEF)] {
    if {![file exists $spef]} {
      error "parasitics $spef do not exist"
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach inst $blocks {
    read_spef -path $inst $::env(BLOCK_SPEF)
  }
  if {[info exists ::env(PARASITICS_ESTIMATED)] && $::env(PARASITICS_ESTIMATED)} {
    puts "Parasitics are placement estimates: every figure below is a development figure"
  }
}

# Stop on a driver whose net has no parasitics
# Nets held by tie cells and nets without loads carry no wire in the estimates, so they are let
# through. This runs before the constraints, so that case analysis excuses nothing.
proc hier_check_parasitics {} {
  # Time once, so that the tie cells' constants are known
  worst_slack -max
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts $report
    error "the parasitic annotation report could not be read"
  }
  if {$partial > 0} {
    puts $report
    error "$partial drivers are partly annotated"
  }
  set excused 0
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet [list $name]]
    if {$pin eq ""} {
      set port [get_ports -quiet [list $name]]
      if {$port ne ""} {
        set pin [sta::get_port_pin $port]
      }
    }
    if {$pin eq ""} {
      error "unannotated driver $name is not in the design"
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1} || ![hier_has_loads $pin]} {
      incr excused
    } else {
      lappend missing $name
    }
  }
  if {$excused + [llength $missing] != $unannotated} {
    error "the parasitic annotation report lists [expr {$excused + [llength $missing]}] drivers, not $unannotated"
  }
  foreach name [lrange $missing 0 19] {
    puts "No parasitics on the net of $name"
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] driven nets have no parasitics"
  }
  puts "Parasitics cover every driven net ($excused constant or unloaded drivers have none)"
}

proc hier_has_loads {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin ne $driver && [get_property $pin direction] in {input inout}} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} {
      return 1
    }
  }
  return 0
}

# Read one mode's constraints with propagated clocks, stopping on any message
# A pattern that matches nothing is only a warning in the timer. The flag makes the port budgets
# count from the registers' mean arrival, as after the tree.
proc hier_read_constraints {} {
  set ::clock_tree_built 1
  with_output_to_variable messages [list read_sdc $::env(SDC_FILE)]
  if {[string trim $messages] ne ""} {
    puts $messages
    error "constraints $::env(SDC_FILE) did not read cleanly"
  }
  set_propagated_clock [all_clocks]
  puts "Read $::env(SDC_FILE) with propagated clocks"
}
