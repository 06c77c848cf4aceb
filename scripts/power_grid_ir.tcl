# Static IR drop and grid currents: the inputs of the project's grid model, and the router's solver
#
# Every cell of the finished layout stays in: the script writes each instance's power and each rail's
# grid (wires, via arrays with their cuts, the supply pins of every instance, the level's taps), and
# scripts/power_grid_model.py solves the grid from them. The router's own solver then solves each
# rail with the decap cells left out, as the project's analysis did before the model, and the model
# compares its figures with that solve's.

set supply_volts 1.2

# Scale the peak power by the margin that the IR and current-density limits hold at
set power_scale 1.25

# Take one switching activity, in transitions per core clock cycle, for every non-clock pin where
# no workload activity is given. On full slices every engine reads its stores, moves its windows and
# fits a candidate each cycle, so the data path switches well above the usual 0.1.
set activity 0.2

set results $::env(RESULTS_DIR)
file mkdir $results

# Read the level from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set design [$block getName]

# Read the routed wires' parasitics, or estimate them from the placement with the layers' own RC
# Only wire RC is set, never a layer's, so that the grid keeps the technology LEF's resistances.
if {[info exists ::env(IR_SPEF)]} {
  read_spef $::env(IR_SPEF)
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
}

# Set each net's activity from the workload's file on the pin that drives it
# The activity reader annotates pins alone, and in a flat netlist the file's nets are no instance's
# pins, so only the ports would be annotated. Nets of blocks nested below the scope are skipped.
proc annotate_workload {file scope} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set units {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
  set path {}
  set scale ""
  set duration ""
  set counts [dict create annotated 0 unknown 0 ports 0 missing 0]
  set missing_names {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$} $line -> number unit]} {
      set scale [expr {$number * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
      continue
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend path $name
    } elseif {$line eq "(NET"} {
      lappend path (NET
    } elseif {$line eq ")"} {
      set path [lrange $path 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name high_low high unknown toggles]} {
      if {[join [lrange $path 0 end-1] /] ne $scope || [lindex $path end] ne "(NET"} {
        continue
      }
      if {$scale eq "" || $duration eq ""} {
        error "$file gives no time scale or duration ahead of its nets"
      }
      if {$unknown == $duration} {
        dict incr counts unknown
        continue
      }
      set net [sta::find_net $name]
      if {$net eq "NULL"} {
        set net [sta::find_net [string map {\\ ""} $name]]
      }
      if {$net eq "NULL" && [[ord::get_db_block] findBTerm [string map {\\ ""} $name]] ne "NULL"} {
        dict incr counts ports
        continue
      }
      if {$net eq "NULL"} {
        dict incr counts missing
        lappend missing_names $name
        continue
      }
      set drivers {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_driver]} {
          lappend drivers $pin
        }
      }
      if {$drivers eq {}} {
        dict incr counts ports
        continue
      }
      set known [expr {$duration - $unknown}]
      set_power_activity -pins $drivers -density [expr {$toggles / ($known * $scale)}] -duty [expr {double($high) / $known}]
      dict incr counts annotated
    } elseif {$line ne "" && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)\M} $line]} {
      error "unread line in $file: $line"
    }
  }
  dict with counts {
    puts "Workload activity on $annotated nets; $ports driven by ports, $unknown unknown all run, $missing not found"
    if {$annotated == 0 || $missing > 0} {
      error "the activity of $file does not fit the netlist: [lrange $missing_names 0 4]"
    }
  }
}

# Annotate the workload's activity, or set the fixed one, and report the peak power
if {[info exists ::env(IR_ACTIVITY)]} {
  read_saif -scope $::env(IR_ACTIVITY_SCOPE) $::env(IR_ACTIVITY)
  annotate_workload $::env(IR_ACTIVITY) $::env(IR_ACTIVITY_SCOPE)
  set activity_source "workload $::env(IR_ACTIVITY)"
} else {
  set_power_activity -global -activity $activity -duty 0.5
  set activity_source "fixed $activity"
}
report_power

# Read each hardened block's power from its own run of this script
set block_power [dict create]
if {[info exists ::env(IR_BLOCK_POWER)]} {
  foreach file $::env(IR_BLOCK_POWER) {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^peak_power_w (\S+) (\S+)$} $line -> cell watts]} {
        dict set block_power $cell $watts
      }
    }
    close $stream
  }
}

# Scale every instance's power
# A macro whose Liberty gives it no power, such as a hardened block's timing view, must take its
# power from the block's own run, or its current would be left out. A memory that the workload
# never enables draws only its leakage, so its internal power alone tells nothing.
set scene [sta::cmd_scene]
set peak 0.0
set decap_power 0.0
set block_count [dict create]
set inst_watts [dict create]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    if {[[$db_inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    error "instance [$db_inst getName] has no Liberty cell"
  }
  set cell [get_name $lib_cell]
  set power [sta::instance_power $inst $scene]
  if {[dict exists $block_power $cell]} {
    set watts [dict get $block_power $cell]
    dict incr block_count $cell
  } elseif {[[$db_inst getMaster] isBlock] && [lindex $power 0] <= 0 && [lindex $power 2] <= 0} {
    error "macro [$db_inst getName] ($cell) has neither internal nor leakage power in its Liberty and no power from its own run"
  } else {
    set watts [lindex $power 3]
  }
  dict set inst_watts [$db_inst getName] $watts
  # The solver adds its own estimate of an instance's power, the timer's power at the annotated
  # activity, to the power it is given, so each instance is given what the scaled power lacks
  # beyond that estimate; a block whose view states no power gets its scaled power whole.
  # The decap cells leave the router's solver before it runs, so they are given nothing there.
  if {$watts > 0} {
    set peak [expr {$peak + $watts}]
    if {[string match sg13g2_decap_* $cell]} {
      set decap_power [expr {$decap_power + $watts}]
      if {![info exists ::env(IR_ROUTER_DECAPS)]} {
        continue
      }
    }
    set given [expr {$watts * $power_scale - [lindex $power 3]}]
    if {$given > 0} {
      set_pdnsim_inst_power -inst [$db_inst getName] -power $given
    }
  }
}
foreach cell [dict keys $block_power] {
  if {![dict exists $block_count $cell]} {
    error "block $cell has a power file but no instance in $design"
  }
  puts [format "Block %s: %d instances of %.2f mW, from its own run" $cell [dict get $block_count $cell] \
    [expr {[dict get $block_power $cell] * 1e3}]]
}
puts [format "Peak power: %.2f mW, analysed at %.2f times: %.2f mW; decap cells' leakage %.4f mW" \
  [expr {$peak * 1e3}] $power_scale [expr {$peak * $power_scale * 1e3}] [expr {$decap_power * 1e3}]]
set stream [open $results/power.txt w]
puts $stream "peak_power_w $design $peak"
puts $stream "decap_power_w $decap_power"
puts $stream "power_scale $power_scale"
puts $stream "activity $activity_source"
puts $stream "supply_volts $supply_volts"
close $stream

# Write every instance with its power: name, master, the master's class, placement and size
# Instances that have no Liberty cell draw nothing; the model still checks their supply pins.
proc write_instances {block inst_watts file} {
  set stream [open $file w]
  puts $stream "instance,master,class,watts,x,y,orient,width,height"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set watts [expr {[dict exists $inst_watts $name] ? [dict get $inst_watts $name] : 0.0}]
    lassign [$inst getLocation] x y
    puts $stream [join [list $name [$master getName] [$master getType] $watts [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] [$inst getOrient] [ord::dbu_to_microns [$master getWidth]] \
      [ord::dbu_to_microns [$master getHeight]]] ,]
  }
  close $stream
}

# Write one rail's grid as the layout draws it, in um
#   wire,LAYER,x1,y1,x2,y2,SHAPE                  a special wire, with its shape type
#   via,CUT,x1,y1,x2,y2,CUTS,CUT_AREA,BOTTOM,x1,y1,x2,y2,TOP,x1,y1,x2,y2
#                                                 a via array: its cuts' extent, count and area, and
#                                                 its metal on the layers below and above
#   pin,INSTANCE,LAYER,x1,y1,x2,y2                one shape of an instance's supply pin
#   tap,LAYER,x1,y1,x2,y2                         one shape of the level's own supply pin
proc microns {values} {
  set result {}
  foreach value $values {
    lappend result [format %.4f [ord::dbu_to_microns $value]]
  }
  return $result
}

proc write_grid {net file} {
  set stream [open $file w]
  puts $stream "# grid of [$net getName]"
  set counts [dict create wire 0 via 0 pin 0 tap 0]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        puts $stream [join [concat wire [[$sbox getTechLayer] getName] \
          [microns [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]] [$sbox getWireShapeType]] ,]
        dict incr counts wire
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      set cuts 0
      set area 0.0
      set cut_box {}
      set metal [dict create]
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set box [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] \
          [expr {$y + [$shape yMax]}]]
        if {[$layer getType] eq "CUT"} {
          set cut_layer [$layer getName]
          incr cuts
          set area [expr {[ord::dbu_to_microns [$shape getDX]] * [ord::dbu_to_microns [$shape getDY]]}]
          if {$cut_box eq {}} {
            set cut_box $box
          } else {
            set cut_box [list [expr {min([lindex $cut_box 0], [lindex $box 0])}] \
              [expr {min([lindex $cut_box 1], [lindex $box 1])}] [expr {max([lindex $cut_box 2], [lindex $box 2])}] \
              [expr {max([lindex $cut_box 3], [lindex $box 3])}]]
          }
        } else {
          set name [$layer getName]
          if {[dict exists $metal $name]} {
            set other [dict get $metal $name]
            set box [list [expr {min([lindex $other 0], [lindex $box 0])}] [expr {min([lindex $other 1], [lindex $box 1])}] \
              [expr {max([lindex $other 2], [lindex $box 2])}] [expr {max([lindex $other 3], [lindex $box 3])}]]
          }
          dict set metal $name $box
        }
      }
      if {$cuts == 0 || [dict size $metal] != 2} {
        error "via [$via getName] of [$net getName] has $cuts cuts and [dict size $metal] metal layers"
      }
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      puts $stream [join [concat via $cut_layer [microns $cut_box] $cuts [format %.6f $area] \
        [$bottom getName] [microns [dict get $metal [$bottom getName]]] \
        [$top getName] [microns [dict get $metal [$top getName]]]] ,]
      dict incr counts via
    }
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $stream [join [list pin $name [$layer getName] \
        {*}[microns [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]] ,]
      dict incr counts pin
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $stream [join [concat tap [[$box getTechLayer] getName] \
          [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] ,]
        dict incr counts tap
      }
    }
  }
  close $stream
  dict with counts {
    puts "[$net getName]: grid of $wire wires, $via via arrays, $pin pin shapes and $tap taps written"
  }
}

write_instances $block $inst_watts $results/instances.csv

# Stop here for a stage's power reading, which needs no grid
if {[info exists ::env(IR_POWER_ONLY)]} {
  exit
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $design"
  }
  write_grid $net $results/$name.grid.csv
}

# Leave the decap cells out of the router's solver, as the project's analysis did before the model;
# IR_ROUTER_DECAPS=1 keeps them in, as that analysis first ran, for the record of what it read then
set decaps 0
if {![info exists ::env(IR_ROUTER_DECAPS)]} {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr decaps
    }
  }
  set solved [expr {$peak - $decap_power}]
} else {
  set solved $peak
}
puts "Decap cells left out of the router's solver: $decaps"

# Place the sources on the net's pins on its highest pin layer
# A pin is fed along its length every IR_FEED_PITCH um where that is given, as the parent's
# straps cross it, and across its whole width otherwise, as a pad feeds a tap.
proc write_sources {net volts file} {
  set top_level -1
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set boxes {}
        }
        if {$level == $top_level} {
          lappend boxes $box
        }
      }
    }
  }
  if {$boxes eq {}} {
    error "net [$net getName] has no pin to feed it"
  }
  set stream [open $file w]
  set count 0
  foreach box $boxes {
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    set across [expr {min($x2 - $x1, $y2 - $y1)}]
    set along [expr {max($x2 - $x1, $y2 - $y1)}]
    set pitch [expr {[info exists ::env(IR_FEED_PITCH)] ? $::env(IR_FEED_PITCH) : $across}]
    set steps [expr {max(1, int(floor($along / $pitch)))}]
    set step [expr {$along / $steps}]
    for {set index 0} {$index < $steps} {incr index} {
      set position [expr {$step * ($index + 0.5)}]
      if {$x2 - $x1 >= $y2 - $y1} {
        set x [expr {$x1 + $position}]
        set y [expr {($y1 + $y2) / 2.0}]
      } else {
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {$y1 + $position}]
      }
      puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $across $volts]
      incr count
    }
  }
  close $stream
  puts "[$net getName]: $count sources on [llength $boxes] pins"
}

# Write the current that each source carries into the grid
# The solver reports no source currents. Its netlist of the grid names the node that each source
# holds at the rail's voltage, and every sink; since no node of the rail lies beyond the rail's own
# voltage, all current at a source's node leaves it, so the source carries the sum of the currents
# in the grid's pieces that meet there. The sum over the sources must equal the sinks' sum.
proc write_source_currents {net spice em file} {
  set name [$net getName]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set sources [dict create]
  set sinks 0.0
  set stream [open $spice]
  while {[gets $stream line] >= 0} {
    if {[regexp {^V\S+ Node_(\S+)_(-?\d+)_(-?\d+) 0 DC (\S+)$} $line -> layer x y volts]} {
      set key [format "%s,%.4f,%.4f" $layer [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
      dict set sources $key 0.0
    } elseif {[regexp {^I\S+ \S+ 0 DC (\S+)$} $line -> amps]} {
      set sinks [expr {$sinks + $amps}]
    } elseif {[regexp {^[VI]} $line]} {
      error "unread source or sink in the grid's netlist of $name: $line"
    }
  }
  close $stream
  if {[dict size $sources] == 0} {
    error "the grid's netlist of $name has no source"
  }
  set stream [open $em]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      error "unread line of $em: $line"
    }
    set from [join [lrange $fields 0 2] ,]
    set to [join [lrange $fields 3 5] ,]
    if {[dict exists $sources $from] && [dict exists $sources $to]} {
      continue
    }
    foreach key [list $from $to] {
      if {[dict exists $sources $key]} {
        dict set sources $key [expr {[dict get $sources $key] + abs([lindex $fields 6])}]
      }
    }
  }
  close $stream
  set total 0.0
  set stream [open $file w]
  puts $stream "layer,x_um,y_um,current_a"
  dict for {key amps} $sources {
    puts $stream [format "%s,%.6e" $key $amps]
    set total [expr {$total + $amps}]
  }
  close $stream
  if {abs($total - $sinks) > 1e-3 * $sinks} {
    error [format "%s: the sources carry %.4f mA but the sinks draw %.4f mA" $name [expr {$total * 1e3}] \
      [expr {$sinks * 1e3}]]
  }
  puts [format "%s: %d sources carry %.2f mA, as the sinks draw" $name [dict size $sources] [expr {$total * 1e3}]]
  return $total
}

# Solve each rail
foreach {name volts} [list VDD $supply_volts VSS 0.0] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $design"
  }
  write_sources $net $volts $results/$name.sources.csv
  set_pdnsim_net_voltage -net $name -voltage $volts
  analyze_power_grid -net $name -vsrc $results/$name.sources.csv -enable_em -em_outfile $results/$name.em.csv \
    -voltage_file $results/$name.voltage.csv -error_file $results/$name.errors.txt
  write_pg_spice -net $name -vsrc $results/$name.sources.csv $results/$name.grid.sp
  set drawn [write_source_currents $net $results/$name.grid.sp $results/$name.em.csv $results/$name.source_currents.csv]
  # IR_KEEP_NETLIST=1 keeps the solver's netlist of the grid, for a picture of its pieces
  if {![info exists ::env(IR_KEEP_NETLIST)]} {
    file delete $results/$name.grid.sp
  }

  # The sinks must draw the scaled peak power of the cells left in at the supply voltage, within 1%
  set expected [expr {$solved * $power_scale / $supply_volts}]
  puts [format "%s: the sinks draw %.2f mA; %.2f mW at %.2f V draws %.2f mA" $name [expr {$drawn * 1e3}] \
    [expr {$solved * $power_scale * 1e3}] $supply_volts [expr {$expected * 1e3}]]
  if {abs($drawn - $expected) > 0.01 * $expected} {
    error [format "%s: the sinks draw %.2f mA, not the %.2f mA of %.2f times peak power" $name [expr {$drawn * 1e3}] \
      [expr {$expected * 1e3}] $power_scale]
  }
}
puts "Wrote the grid's voltages and currents to $results"
