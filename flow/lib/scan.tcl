# Scan insertion

# Scan twins of the kit's flops
set ::scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the port that clocks a flop, through buffers, inverters and clock gates
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find or make the net of a port
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap the flops of the given clocks for scan flops and join their enables
proc scan_swap {clocks enable} {
  set db [ord::get_db]
  set enable_net [scan_port_net $enable]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $name]} {
      continue
    }
    if {[scan_clock_port $inst] ni $clocks} {
      continue
    }
    set scan_flop [scan_replace $inst [$db findMaster [dict get $::scan_twins $name]]]
    [$scan_flop findITerm SCE] connect $enable_net
    incr count
  }
  puts "Swapped $count flops for scan flops"
  return $count
}

# Replace a flop by its scan twin under the same name and connections
proc scan_replace {inst master} {
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isSpecial] == 0} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  set block [$inst getBlock]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# List the scan flops of one clock with their centres
proc scan_flops {clock} {
  set twins [dict values $::scan_twins]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $twins} {
      continue
    }
    if {[scan_clock_port $inst] ne $clock} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Order one strip of elements in lanes, east to west and back, so it ends on the east side
# The lane height is in microns and the elements' places in database units. Release 1.7 and
# earlier divided one by the other unconverted, which cut each strip into lanes of 0.06 um, one
# flop each, so every chain ran north to south in a zigzag across the whole width: the scan hops
# of the engine averaged some 400 um, and the Q net of the engine's worst start point,
# working[108], ran 490 um to its successor's scan input (record R28).
proc scan_serpentine {elements lane_height} {
  set lane_height [ord::microns_to_dbu $lane_height]
  set ys [lmap element $elements { lindex $element 2 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set lanes [expr {2 * max(1, round(($top - $bottom) / (2.0 * $lane_height)))}]
  set height [expr {max(1.0, double($top - $bottom + 1) / $lanes)}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    foreach element $elements {
      set index [expr {min($lanes - 1, int(($top - [lindex $element 2]) / $height))}]
      if {$index == $lane} {
        lappend members $element
      }
    }
    if {$lane % 2 == 0} {
      set members [lsort -integer -decreasing -index 1 $members]
    } else {
      set members [lsort -integer -increasing -index 1 $members]
    }
    lappend order {*}$members
  }
  return $order
}

# List a block's scan chains as elements {segment x y weight input output}
# Each chain of a hardened block joins the top's chains as one piece, at its input pin, and
# weighs as many flops as the block's own stitching put on it.
proc scan_segments {master inputs outputs weights} {
  if {[llength $weights] != [llength $inputs]} {
    error "$master has [llength $inputs] chains but [llength $weights] chain lengths"
  }
  set segments {}
  foreach inst [flow_instances_of $master] {
    foreach input $inputs output $outputs weight $weights {
      set iterm [$inst findITerm $input]
      lassign [$iterm getAvgXY] found x y
      lappend segments [list $iterm $x $y $weight $iterm [$inst findITerm $output]]
    }
  }
  return $segments
}

# Stitch one clock's flops, and any block segments, by location into balanced chains
# The elements are cut into strips from north to south, one per chain, of equal flop count,
# and the ports are taken in the same order, so each chain stays near its own pins.
proc scan_stitch {clock inputs outputs lane_height {not_last ""} {segments {}}} {
  set elements {}
  foreach flop [scan_flops $clock] {
    lassign $flop inst x y
    lappend elements [list $inst $x $y 1 [$inst findITerm SCD] [$inst findITerm Q]]
  }
  lappend elements {*}$segments
  set elements [lsort -integer -decreasing -index 2 $elements]
  set chains [llength $inputs]
  set total [tcl::mathop::+ {*}[lmap element $elements { lindex $element 3 }]]
  if {$chains == 0 || [llength $elements] < $chains} {
    error "clock $clock has [llength $elements] scan elements for $chains chains"
  }
  set ports {}
  foreach input $inputs output $outputs {
    set pin [lindex [[[ord::get_db_block] findBTerm $input] getBPins] 0]
    lappend ports [list $input $output [[$pin getBBox] yMin]]
  }
  set ports [lsort -integer -decreasing -index 2 $ports]
  set share [expr {double($total) / $chains}]
  set strips {}
  set strip {}
  set filled 0
  foreach element $elements {
    lappend strip $element
    incr filled [lindex $element 3]
    if {$filled >= ([llength $strips] + 1) * $share - 0.5 && [llength $strips] < $chains - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip
  set strips [scan_strips_with_plain_flops $strips $not_last]
  foreach strip $strips port $ports {
    scan_chain $strip $port $clock $lane_height $not_last
  }
}

# Give a strip's flops that match a pattern to the next strip (the one before, for the last) where
# the strip has no plain flop: only blocks' segments, which such a flop may not feed, and such flops
# that may not end a chain.
proc scan_strips_with_plain_flops {strips pattern} {
  if {$pattern eq ""} {
    return $strips
  }
  for {set index 0} {$index < [llength $strips]} {incr index} {
    set strip [lindex $strips $index]
    set plain [llength [lsearch -all -inline -not [lmap element $strip { scan_plain $element $pattern }] 0]]
    set matching [lmap element $strip {
      if {[lindex $element 3] == 1 && [string match $pattern [[lindex $element 0] getName]]} { set element } else { continue }
    }]
    if {$plain > 0 || [llength $matching] == 0} {
      continue
    }
    set other [expr {$index < [llength $strips] - 1 ? $index + 1 : $index - 1}]
    if {$other < 0 || ($other < $index && [llength [lsearch -all -inline -not [lmap element [lindex $strips $other] {
      scan_plain $element $pattern }] 0]] == 0)} {
      error "strip [expr {$index + 1}] has no plain flop, and no strip beside it has one"
    }
    set kept [lmap element $strip { if {[lsearch -exact $matching $element] >= 0} { continue } else { set element } }]
    lset strips $index $kept
    lset strips $other [lsort -integer -decreasing -index 2 [concat [lindex $strips $other] $matching]]
    puts "Strip [expr {$index + 1}] has no plain flop: [llength $matching] flops matching $pattern join strip [expr {$other + 1}]"
    if {$other < $index} {
      set index [expr {$other - 1}]
    }
  }
  return $strips
}

proc scan_chain {strip port clock lane_height not_last} {
  lassign $port input output
  set order [scan_keep_off_blocks [scan_keep_off_end [scan_serpentine $strip $lane_height] $not_last] $not_last]
  set order [scan_keep_blocks_apart $order $not_last]
  scan_connect $order $input $output
  set length [tcl::mathop::+ {*}[lmap element $order { lindex $element 3 }]]
  puts "Chain $input to $output on $clock: $length flops"
}

# Move a flop that must not end a chain away from the end
proc scan_keep_off_end {order pattern} {
  if {$pattern eq ""} {
    return $order
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set element [lindex $order $index]
    if {[lindex $element 3] > 1 || ![string match $pattern [[lindex $element 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of the chain matches $pattern"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# Keep flops that match a pattern from feeding a block's chain
# A synchronizer's first stage may feed only its second stage and, through scan, another flop;
# a block's scan input would count as a second load. Such a flop moves in front of the nearest
# plain flop, searched backwards first.
proc scan_keep_off_blocks {order pattern} {
  if {$pattern eq ""} {
    return $order
  }
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set element [lindex $order $index]
    if {[lindex $element 3] > 1 || ![string match $pattern [[lindex $element 0] getName]]} {
      continue
    }
    if {[lindex [lindex $order [expr {$index + 1}]] 3] == 1} {
      continue
    }
    set rest [lreplace $order $index $index]
    set target -1
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      if {[scan_plain [lindex $rest $other] $pattern]} {
        set target $other
        break
      }
    }
    if {$target < 0} {
      for {set other $index} {$other < [llength $rest]} {incr other} {
        if {[scan_plain [lindex $rest $other] $pattern]} {
          set target $other
          break
        }
      }
    }
    if {$target < 0} {
      error "no plain flop in the chain for [[lindex $element 0] getName] to feed"
    }
    set order [linsert $rest $target $element]
    set index -1
  }
  return $order
}

# Keep a block's scan input off a net that already enters the block
# A flop whose Q drives one of a block's inputs would drive the block's scan input too, two pins of
# one timing model on one net, which the timer cannot treat as switching together. Such a flop
# changes places with the nearest plain flop before it, searched backwards first.
proc scan_keep_blocks_apart {order pattern} {
  set swaps 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set element [lindex $order $index]
    if {[lindex $element 3] == 1} {
      continue
    }
    set block [[lindex $element 4] getInst]
    if {![scan_reaches [lindex $order [expr {$index - 1}]] $block]} {
      continue
    }
    set target -1
    foreach other [concat [lreverse [scan_range 0 [expr {$index - 1}]]] [scan_range [expr {$index + 1}] [llength $order]]] {
      set candidate [lindex $order $other]
      set next [lindex $order [expr {$other + 1}]]
      set before_block [expr {$other + 1 != $index - 1 && $next ne "" && [lindex $next 3] > 1}]
      if {[scan_plain $candidate $pattern] && ![scan_reaches $candidate $block] && !$before_block} {
        set target $other
        break
      }
    }
    if {$target < 0} {
      error "no flop in the chain may feed the scan input of [$block getName]"
    }
    set previous [expr {$index - 1}]
    set swapped [lindex $order $target]
    set order [lreplace $order $target $target [lindex $order $previous]]
    set order [lreplace $order $previous $previous $swapped]
    if {[incr swaps] > [llength $order]} {
      error "scan inputs of blocks keep meeting nets that enter them"
    }
    set index 0
  }
  return $order
}

proc scan_range {first end} {
  set numbers {}
  for {set number $first} {$number < $end} {incr number} {
    lappend numbers $number
  }
  return $numbers
}

# Tell whether an element's scan output net reaches an input pin of a block instance
# A block's own scan output, ahead of its next chain, is no input and does not count. The net is
# followed through buffers and inverters, since the timer takes a pin behind them as the same signal.
proc scan_reaches {element block} {
  set net [[lindex $element 5] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  scan_net_reaches $net $block 0
}

proc scan_net_reaches {net block depth} {
  if {$depth > 16} {
    error "net [$net getName] runs through more than 16 buffers"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $block} {
      return 1
    }
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] && ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [scan_net_reaches [$output getNet] $block [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_plain {element pattern} {
  expr {[lindex $element 3] == 1 && ![string match $pattern [[lindex $element 0] getName]]}
}

# Wire the chain: input port, each element's output to the next scan input, output port
proc scan_connect {order input output} {
  set net [scan_port_net $input]
  foreach element $order {
    lassign $element inst x y weight scan_input scan_output
    if {[$scan_input getNet] ne "NULL"} {
      set old [$scan_input getNet]
      $scan_input disconnect
      scan_remove_idle_ties $old
    }
    $scan_input connect $net
    set net [$scan_output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "scan_[[$scan_output getInst] getName]_[[$scan_output getMTerm] getName]"]
      $scan_output connect $net
    }
  }

  # Free the output port from its tie and drive it from the last element
  set block [ord::get_db_block]
  set bterm [$block findBTerm $output]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_remove_idle_ties $old
  }
  $bterm connect $net
}

# Remove tie cells and nets that drive nothing any more
proc scan_remove_idle_ties {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach driver $drivers {
    if {[string match *tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}
