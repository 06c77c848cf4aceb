# Top metal-only revision

source flow/bracken_trk/setup.tcl
flow_constraints_after_tree

# Read the patch
# Each line is a verb and its fields, and the net that a pin leaves must be the one the line names,
# so a patch written for another layout stops here.
proc revision_read_patch {path} {
  set lines {}
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set expected [dict create net 2 untie 4 break 4 connect 4]
    set verb [lindex $fields 0]
    if {![dict exists $expected $verb] || [llength $fields] != [dict get $expected $verb]} {
      close $handle
      error "patch line $number is not understood: $line"
    }
    lappend lines $fields
  }
  close $handle
  return $lines
}

proc revision_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch names instance $inst_name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch names pin $inst_name/$pin, which [[$inst getMaster] getName] lacks"
  }
  return $iterm
}

proc revision_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch names net $name, which the layout lacks"
  }
  return $net
}

set patch [revision_read_patch $::env(REVISION_PATCH)]
puts "Patch $::env(REVISION_PATCH): [llength $patch] edits"

# Note the spares that the patch uses
set used_spares {}
foreach fields $patch {
  lassign $fields verb inst_name
  if {$verb in {untie connect} && [string match spare_c* $inst_name] && $inst_name ni $used_spares} {
    lappend used_spares $inst_name
  }
}

# Open an incremental route, so that only the touched nets are routed again
global_route -start_incremental

# Free the used spares and their tie nets from dont_touch, which holds their pins
foreach inst_name $used_spares {
  set inst [[ord::get_db_block] findInst $inst_name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
    }
  }
}

# Apply the edits, checking each pin's present net
set touched {}
foreach fields $patch {
  lassign $fields verb first pin net_name
  switch $verb {
    net {
      if {[[ord::get_db_block] findNet $first] ne "NULL"} {
        error "patch makes net $first, which the layout already has"
      }
      odb::dbNet_create [ord::get_db_block] $first
      lappend touched $first
    }
    untie - break {
      set iterm [revision_iterm $first $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "pin $first/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $net_name"
      }
      $iterm disconnect
      lappend touched $net_name
    }
    connect {
      set iterm [revision_iterm $first $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "pin $first/$pin is still on [[$iterm getNet] getName]"
      }
      $iterm connect [revision_net $net_name]
      lappend touched $net_name
    }
  }
}
set touched [lsort -unique $touched]
puts "Spares used: [llength $used_spares] ([join $used_spares {, }])"
puts "Nets touched: [llength $touched] ([join $touched {, }])"

# Route the touched nets on Metal2 to Metal4, with Metal1 in the pins
# Their old wires stay for the router to reuse. Destroying them first had the global router
# reroute neighbours around the congestion near the test access port, on Metal5 too, whose mask
# must stay as it was; kept, the router moved a few neighbours on Metal1 to Metal3 alone.
set_net_routing -layers Metal2-Metal4 [get_nets $touched]
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/revision.drc -verbose 0
puts "Antenna violations after the route: [check_antennas]"
puts "Wiring faults after the route: [check_wiring]"

# Check the spares: the used ones on their patched nets, every other one still tied and open
set free 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_c* $name] || [string match spare_c*_tie* $name]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match spare_c*_tie*_lo [$net getName]]} {
        set tied 0
      }
    } elseif {$net ne "NULL"} {
      set tied 0
    }
  }
  if {$tied && $name in $used_spares} {
    error "spare $name is used by the patch but still tied and open"
  }
  if {!$tied && $name ni $used_spares} {
    error "spare $name is not in the patch but is no longer tied and open"
  }
  incr free $tied
}
puts "Spares: [llength $used_spares] used, $free free"

flow_check_supplies
write_verilog $::env(RESULTS_DIR)/revision.v
flow_save revision

# Extract the parasitics and report timing on them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/revision.spef
read_spef $::env(RESULTS_DIR)/revision.spef
flow_report_timing revision

# Report the changed registers' paths at both corners
set changed_registers {}
foreach fields $patch {
  lassign $fields verb inst_name
  if {$verb eq "break"} {
    lappend changed_registers $inst_name
  }
}
set handle [open $::env(RESULTS_DIR)/revision.paths.rpt w]
foreach inst_name $changed_registers {
  foreach {delay corner} {max slow min slow max fast min fast} {
    set path [find_timing_paths -to [get_pins $inst_name/D] -path_delay $delay -corner $corner]
    set line [format "Changed path %s %s %s: slack %.3f ns from %s" $inst_name $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
    puts $line
    puts $handle $line
  }
}
close $handle
