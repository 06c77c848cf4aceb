# Supply taps on the die edge

# Name the upper layer of a via shape
proc taps_via_top {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

# List the shapes of a net on one layer, as {sbox x1 y1 x2 y2}, vias or wires
proc taps_shapes {net layer vias} {
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] != $vias} {
        continue
      }
      set name [expr {$vias ? [taps_via_top $sbox] : [[$sbox getTechLayer] getName]}]
      if {$name eq $layer} {
        lappend found [list $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $found
}

# Count the vias that join a strap to the layer below
proc taps_vias_in {net layer x1 y1 x2 y2} {
  set count 0
  foreach via [taps_shapes $net $layer 1] {
    lassign $via sbox vx1 vy1 vx2 vy2
    if {$vx1 >= $x1 && $vx2 <= $x2 && $vy1 >= $y1 && $vy2 <= $y2} {
      incr count
    }
  }
  return $count
}

# Cut a gap into every strap of a net that crosses the column, with its vias to the layer below
proc taps_cut {net layer x1 x2 y1 y2} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach via [taps_shapes $net $layer 1] {
    lassign $via sbox vx1 vy1 vx2 vy2
    if {$vx2 > $x1 && $vx1 < $x2 && $vy2 > $y1 && $vy1 < $y2} {
      odb::dbSBox_destroy $sbox
    }
  }
  foreach strap [taps_shapes $net $layer 0] {
    lassign $strap sbox bx1 by1 bx2 by2
    if {$bx2 <= $x1 || $bx1 >= $x2 || $by2 <= $y1 || $by1 >= $y2} {
      continue
    }
    set swire [$sbox getSWire]
    set shape [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    if {$bx1 < $x1} {
      odb::dbSBox_create $swire $tech_layer $bx1 $by1 $x1 $by2 $shape
    }
    if {$bx2 > $x2} {
      odb::dbSBox_create $swire $tech_layer $x2 $by1 $bx2 $by2 $shape
    }
  }
}

# Draw one tap: a column from the die edge to the nearest strap of its own net that the grid
# below feeds on the tap's outer side, away from its partner, with a pin at the edge. Straps of
# the other net that it crosses are cut around it.
proc taps_add {net other layer x_centre width edge side spacing pin_depth} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set die [$block getDieArea]
  set half [ord::microns_to_dbu [expr {$width / 2.0}]]
  set x_centre [ord::microns_to_dbu $x_centre]
  set x1 [expr {$x_centre - $half}]
  set x2 [expr {$x_centre + $half}]
  set gap [ord::microns_to_dbu $spacing]

  # Find the nearest own strap under the column that is fed within reach on the outer side
  set reach [ord::microns_to_dbu 200]
  if {$side eq "west"} {
    set fed_x1 [expr {$x1 - $reach}]
    set fed_x2 $x2
  } else {
    set fed_x1 $x1
    set fed_x2 [expr {$x2 + $reach}]
  }
  set best ""
  foreach strap [taps_shapes $net $layer 0] {
    lassign $strap sbox sx1 sy1 sx2 sy2
    if {$sx1 > $x1 || $sx2 < $x2 || [taps_vias_in $net $layer $fed_x1 $sy1 $fed_x2 $sy2] == 0} {
      continue
    }
    set distance [expr {$edge eq "north" ? [$die yMax] - $sy2 : $sy1 - [$die yMin]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sy1 $sy2]
    }
  }
  if {$best eq ""} {
    error "no fed [$net getName] strap under the tap at [ord::dbu_to_microns $x_centre] um on the $edge edge"
  }
  lassign $best distance sy1 sy2
  if {$edge eq "north"} {
    set y1 $sy1
    set y2 [$die yMax]
  } else {
    set y1 [$die yMin]
    set y2 $sy2
  }

  # Clear the other net out of the column and draw the tap
  taps_cut $other $layer [expr {$x1 - $gap}] [expr {$x2 + $gap}] $y1 $y2
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $tech_layer $x1 $y1 $x2 $y2 STRIPE

  # Make the part at the edge the net's pin
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set depth [ord::microns_to_dbu $pin_depth]
  set pin [odb::dbBPin_create $bterm]
  if {$edge eq "north"} {
    odb::dbBox_create $pin $tech_layer $x1 [expr {$y2 - $depth}] $x2 $y2
  } else {
    odb::dbBox_create $pin $tech_layer $x1 $y1 $x2 [expr {$y1 + $depth}]
  }
  $pin setPlacementStatus FIRM
  puts [format "Tap %s on the %s edge at %.1f um" [$net getName] $edge [ord::dbu_to_microns $x_centre]]
}

# Remove straps that no via joins to the grid, such as pieces left between two cuts
proc taps_remove_loose {net layer} {
  set taps [lmap pin [[[ord::get_db_block] findBTerm [$net getName]] getBPins] { [lindex [$pin getBoxes] 0] getBox }]
  set removed 0
  foreach strap [taps_shapes $net $layer 0] {
    lassign $strap sbox sx1 sy1 sx2 sy2
    if {[taps_vias_in $net $layer $sx1 $sy1 $sx2 $sy2] > 0} {
      continue
    }
    set touches 0
    foreach tap [taps_shapes $net $layer 0] {
      lassign $tap other tx1 ty1 tx2 ty2
      if {$other ne $sbox && $tx1 <= $sx2 && $sx1 <= $tx2 && $ty1 <= $sy2 && $sy1 <= $ty2 \
          && [taps_vias_in $net $layer $tx1 $ty1 $tx2 $ty2] > 0} {
        set touches 1
      }
    }
    if {!$touches} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  puts "Removed $removed loose [$net getName] straps on $layer"
}
