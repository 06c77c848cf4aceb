# Spare cells for metal-only changes
#
# A cluster holds a fixed mix of gates that covers the usual repairs, with every input on one of
# two tie-low cells (eight loads each, within the kit's fanout limit) and every output open. The
# flop's clock is tied too, so it stays off the clock tree, and the clusters are made after the
# scan chains are stitched, so no spare is on a chain. Gates and tie cells are dont_touch, so no
# repair resizes, buffers or removes them; the flop is left free, since the tree builder stops on a
# dont_touch flop. Every spare is named spare_cNN_ROLE, which is how the checks and size figures
# below and the hand-off's spare list find them.

set ::spare_mix {
  inv1 sg13g2_inv_1
  inv4 sg13g2_inv_4
  buf2 sg13g2_buf_2
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  ao21 sg13g2_a21o_1
  mux2 sg13g2_mux2_1
  dff sg13g2_dfrbp_1
}
set ::spare_tie sg13g2_tielo
set ::spare_tie_loads 8

# Is an instance a spare (a gate or a tie cell of a cluster)?
proc spare_is {inst} {
  string match spare_c* [$inst getName]
}

# List the placed logic cells' centres inside a box {x0 y0 x1 y1} in database units
# Spares, physical cells and macros are left out.
proc spare_logic_points {box} {
  lassign $box x0 y0 x1 y1
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] ne "CORE" || [spare_is $inst]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# List the centres of the flops of a unit, whose names start with its instance name
proc spare_unit_points {unit} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${unit}.*" [$inst getName]] || [string match "${unit}\\\[*" [$inst getName]]} {
      set bbox [$inst getBBox]
      lappend points [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    }
  }
  return $points
}

# Cut a set of points into count groups of equal size by median cuts across their longer side,
# and return each group's median point
proc spare_split {points count} {
  if {[llength $points] == 0} {
    error "no placed cells to put spares beside"
  }
  if {$count <= 1} {
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    set middle [expr {[llength $points] / 2}]
    return [list [list [lindex $xs $middle] [lindex $ys $middle]]]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_split [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Share clusters among regions in proportion to their logic cells, at least one each
# regions: list of {name box}; returns a list of {name box points count}
proc spare_share {regions clusters} {
  set rows {}
  set total 0
  foreach region $regions {
    lassign $region name box
    set points [spare_logic_points $box]
    # Take the middle of a region that global placement left empty
    # The top's channels are kept free of logic while it is spread, so one may hold no cell yet,
    # though the port buffers and repairs of later steps stand there.
    if {[llength $points] == 0} {
      lassign $box x0 y0 x1 y1
      set points [list [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
      puts "Spares: $name holds no logic cells, so its cluster stands at its middle"
    }
    lappend rows [list $name $box $points]
    incr total [llength $points]
  }
  set left [expr {$clusters - [llength $rows]}]
  if {$left < 0} {
    error "fewer clusters ($clusters) than spare regions ([llength $rows])"
  }
  # One each, the rest by largest remainder
  set shares {}
  set given 0
  foreach row $rows {
    set exact [expr {double($left) * [llength [lindex $row 2]] / $total}]
    set whole [expr {int($exact)}]
    lappend shares [list [expr {1 + $whole}] [expr {$exact - $whole}]]
    incr given $whole
  }
  set order [lsort -real -decreasing -indices [lmap s $shares {lindex $s 1}]]
  foreach index [lrange $order 0 [expr {$left - $given - 1}]] {
    lset shares $index 0 [expr {[lindex $shares $index 0] + 1}]
  }
  set result {}
  foreach row $rows share $shares {
    lappend result [concat $row [lindex $share 0]]
  }
  return $result
}

# Make one cluster at a point, in database units
proc spare_cluster {index x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare_c%02d" $index]
  set ties {}
  set loads 0
  set tie_net NULL
  foreach {role master_name} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name for the spares"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$role"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$tie_net eq "NULL" || $loads == $::spare_tie_loads} {
        set tie_name "${prefix}_tie[llength $ties]"
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] $tie_name]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "${tie_name}_lo"]
        [$tie findITerm L_LO] connect $tie_net
        lappend ties $tie
        set loads 0
      }
      [$inst findITerm [$mterm getName]] connect $tie_net
      incr loads
    }
    if {$role ne "dff"} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach tie $ties {
    set_dont_touch [get_cells [$tie getName]]
    set_dont_touch [get_nets [[[$tie findITerm L_LO] getNet] getName]]
  }
}

# Put clusters over the regions in proportion to their logic, then extra clusters beside units
# regions: list of {name {x0 y0 x1 y1}} in microns; units: list of {instance count}
proc spare_insert {regions clusters units} {
  set boxes {}
  foreach region $regions {
    lassign $region name box
    lappend boxes [list $name [lmap value $box {ord::microns_to_dbu $value}]]
  }
  set index 0
  foreach row [spare_share $boxes $clusters] {
    lassign $row name box points count
    foreach point [spare_split $points $count] {
      spare_cluster [incr index] {*}$point
    }
    puts "Spares: $count clusters over $name ([llength $points] logic cells)"
  }
  foreach unit $units {
    lassign $unit name count
    set points [spare_unit_points $name]
    if {[llength $points] < $count} {
      error "unit $name has [llength $points] flops, too few to put $count spare clusters beside"
    }
    foreach point [spare_split $points $count] {
      spare_cluster [incr index] {*}$point
    }
    puts "Spares: $count clusters beside $name ([llength $points] flops)"
  }
}

# Count the spares and check them: each cluster whole, every input on a tie-low cell, every
# output open, and no spare on a clock
# Returns {clusters gates gate_area ties tie_area}.
proc spare_check {} {
  set gates 0
  set ties 0
  set gate_area 0.0
  set tie_area 0.0
  set roles {}
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is $inst]} {
      continue
    }
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![regexp {^(spare_c\d+)_(.*)$} $name -> cluster role]} {
      error "spare $name has no cluster in its name"
    }
    if {[lsearch -exact $clusters $cluster] < 0} {
      lappend clusters $cluster
    }
    if {[string match tie* $role]} {
      incr ties
      set tie_area [expr {$tie_area + $area}]
      if {[$master getName] ne $::spare_tie} {
        error "spare tie $name is a [$master getName]"
      }
      continue
    }
    incr gates
    set gate_area [expr {$gate_area + $area}]
    dict lappend roles $cluster $role
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          error "spare input $name/[$mterm getName] is open"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::spare_tie} {
          error "spare input $name/[$mterm getName] is not on a tie-low cell"
        }
        if {[$net getSigType] eq "CLOCK"} {
          error "spare input $name/[$mterm getName] is on a clock net"
        }
      } elseif {$net ne "NULL"} {
        error "spare output $name/[$mterm getName] drives net [$net getName]"
      }
    }
  }
  set expected [lsort [dict keys $::spare_mix]]
  foreach cluster $clusters {
    if {![dict exists $roles $cluster] || [lsort [dict get $roles $cluster]] ne $expected} {
      error "spare cluster $cluster is not whole"
    }
  }
  if {[llength $clusters] == 0} {
    error "the design holds no spare cells"
  }
  puts [format "Spares: %d clusters, %d spare cells of %.0f um2 and %d tie cells of %.0f um2" \
    [llength $clusters] $gates $gate_area $ties $tie_area]
  list [llength $clusters] $gates $gate_area $ties $tie_area
}
