# HD top clock tree

source flow/bracken_trk/setup.tcl
source flow/bracken_trk/engine_clocks.tcl

# Insertion budget of core_clk by segment
# Release 1.8's segments at the slow corner on sign-off's wires (run S23), as {length um, delay ns}
# The lengths follow the trunk's route (specification, section *HD clock structure*): the south
# margin from the pin to the spine's foot, the spine from its foot to the die centre, the branch
# from the centre to the farthest engine clock pin.
# The branch is measured without the buffers that centre the engines, which have a share of their
# own, and the engine from its clock pin to its latest register, over its side.
set ::top_standard_segments {
  margin {1391 0.345}
  spine {1691 1.144}
  branch {350 0.205}
  engine {1370.88 1.848}
}
set ::top_centring_budget 0.423
set ::top_insertion_limit 5.1
set ::top_skew_limit 0.6

# Scale each segment's delay by its length at this top
proc top_clock_budget {lengths} {
  set budget {}
  foreach {segment length} $lengths {
    lassign [dict get $::top_standard_segments $segment] standard_length delay
    dict set budget $segment [expr {$delay * $length / $standard_length}]
  }
  dict set budget centring $::top_centring_budget
  return $budget
}

# Print the budget, and the measured delays beside it where given
proc top_clock_budget_report {lengths budget {measured {}}} {
  set total 0.0
  puts [format "%-10s %9s %10s %10s" segment length budget measured]
  foreach segment {margin spine branch centring engine} {
    set length [expr {[dict exists $lengths $segment] ? [format "%.0f um" [dict get $lengths $segment]] : "-"}]
    set share [dict get $budget $segment]
    set total [expr {$total + $share}]
    set reading [expr {[dict exists $measured $segment] ? [dict get $measured $segment] : "-"}]
    puts [format "%-10s %9s %7.3f ns %10s" $segment $length $share $reading]
  }
  puts [format "%-10s %9s %7.3f ns, %.3f ns left to the %.1f ns limit" total "" $total \
    [expr {$::top_insertion_limit - $total}] $::top_insertion_limit]
}

# Find the spine, the channel's middle, the clock pin and the engines' clock pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set engines [top_engines]
set spine_west [ord::dbu_to_microns [$core xMin]]
set spine_east [ord::dbu_to_microns [$core xMax]]
set rows {}
foreach engine $engines {
  set box [$engine getBBox]
  if {[$box xMax] <= ([$core xMin] + [$core xMax]) / 2} {
    set spine_west [expr {max($spine_west, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set spine_east [expr {min($spine_east, [ord::dbu_to_microns [$box xMin]])}]
  }
  lappend rows [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set rows [lsort -real -unique $rows]
set centre_x [expr {($spine_west + $spine_east) / 2}]
set centre_y [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]

proc top_centre_of {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc top_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set clock_pin [top_centre_of [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]]
foreach engine $engines {
  set engine_pin([$engine getName]) [top_centre_of [[$engine findITerm core_clk] getBBox]]
}

# Lay out the trunk's route: the south margin from the pin to the foot of the spine, then the spine
# to its centre
# The margin holds no rows beside the engines, so its stretch is one wire; the first buffer stands
# at the spine's foot, clear of the engines' halo.
set foot [list [expr {$spine_west + 20.0}] [expr {[ord::dbu_to_microns [$core yMin]] + 2.0}]]
set centre [list $centre_x $centre_y]
set branch_length 0.0
foreach name [array names engine_pin] {
  set branch_length [expr {max($branch_length, [top_distance $centre $engine_pin($name)])}]
}
set lengths [dict create margin [top_distance $clock_pin $foot] spine [top_distance $foot $centre] \
  branch $branch_length engine [top_engine_side]]

# State the budget before the tree is built
set budget [top_clock_budget $lengths]
puts "Insertion budget of core_clk at the slow corner, scaled from release 1.8 by length:"
top_clock_budget_report $lengths $budget

# Buffer the trunk up the spine, a sg13g2_buf_16 about every 400 um
# Each insertion takes the loads of the net behind it, so the last buffer, at the die centre, drives
# every load of core_clk.
set stages [expr {int(ceil([dict get $lengths spine] / 400.0))}]
set net [[[$block findBTerm core_clk] getNet] getName]
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set x [expr {[lindex $foot 0] + ($centre_x - [lindex $foot 0]) * $stage / $stages}]
  set y [expr {[lindex $foot 1] + ($centre_y - [lindex $foot 1]) * $stage / $stages}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -location [list $x $y] \
    -buffer_name core_clk_trunk -net_name core_clk_trunk]
  lappend trunk $buffer
  set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
}
set centre_buffer [get_full_name [lindex $trunk end]]
puts "Trunk: [llength $trunk] buffers from the spine's foot to its centre"

# Branch four ways from the centre: one buffer at each side of the spine drives the two engine clock
# pins beside it, across the channel
set branches {}
foreach side {west east} x [list [expr {$spine_west + 15.0}] [expr {$spine_east - 15.0}]] {
  set pins {}
  set names {}
  foreach engine $engines {
    set name [$engine getName]
    if {($side eq "west") == ([lindex $engine_pin($name) 0] < $centre_x)} {
      lappend pins [get_pins $name/core_clk]
      lappend names $name
    }
  }
  if {[llength $pins] != 2} {
    error "expected two engine clock pins on the $side side of the spine"
  }
  set branch [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $centre_y] \
    -buffer_name core_clk_branch_$side -net_name core_clk_branch_$side]
  lappend branches $branch
  foreach name $names {
    set engine_branch($name) [get_full_name $branch]
  }
}

# Hang the spine's loads on a root of their own at the centre, which its tree grows from
set spine_loads {}
foreach pin [get_pins -of_objects [get_nets $net]] {
  if {[get_property $pin direction] eq "input" && [get_full_name [get_cells -of_objects $pin]] ni \
    [lmap branch $branches {get_full_name $branch}]} {
    lappend spine_loads $pin
  }
}
set spine_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $spine_loads \
  -location [list [expr {$centre_x + 10.0}] $centre_y] -buffer_name core_clk_spine -net_name core_clk_spine]
set spine_root [get_full_name $spine_buffer]/A
set_dont_touch [concat $trunk $branches [list $spine_buffer]]
puts "Branch: two buffers to the four engine clock pins; spine: [llength $spine_loads] loads behind [get_full_name $spine_buffer]"

# Route the trunk and the branch with double width and spacing on Metal4 and Metal5
# The margin's wire from the pin keeps the default rule: the chip's driver, modelled as a
# sg13g2_buf_2, is too weak for the wider wire's capacitance, and only the buffers' nets gain from
# its lower resistance.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach buffer [concat $trunk $branches] {
  assign_ndr -ndr clock_trunk -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
}
flow_connect_supplies
detailed_placement

# Build the trees within the kit's fanout limit of 8 and the specification's skew
# The tree builder keeps the trunk and branch buffers, which are dont_touch, adds its own root
# buffer at the spine's foot and grows the spine's tree behind the centre, balanced against the
# engines' clock paths in their views. Given the spine's root and the gates' nets as its only nets
# (-clk_nets), it built each gate's tree alone and the spine's registers spread over 1.4 ns on a
# trial top of this size; left to the clock's whole network they spread over 0.13 ns. Leaf clusters
# span up to 100 um, as at the standard top.
flow_repair "clock tree" {clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -apply_ndr root_only -max_skew 0.6}
flow_constraints_after_tree
estimate_parasitics -placement

# Centre the engines' registers and the spine's on each other
top_balance_clocks $spine_root {estimate_parasitics -placement}

# Read the segments against the budget on the placement's estimates
set root_in [get_property [get_pins -of_objects [get_nets core_clk] -filter "direction==input"] arrival_max_rise]
set centre_out [get_property [get_pins $centre_buffer/X] arrival_max_rise]
set branch_delay 0.0
set centring 0.0
set engine_delay 0.0
set estimated 0
set latest 0.0
set earliest 1e9
foreach engine $engines {
  set name [$engine getName]
  set branch_out [get_property [get_pins $engine_branch($name)/X] arrival_max_rise]
  lassign [top_engine_arrivals $name] entry early middle late engine_estimated
  set branch_delay [expr {max($branch_delay, $branch_out - $centre_out)}]
  set centring [expr {max($centring, $entry - $branch_out)}]
  set engine_delay [expr {max($engine_delay, $late - $entry)}]
  set estimated [expr {$estimated || $engine_estimated}]
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $early)}]
  puts [format "Engine %s: clock pin %.3f ns, registers %.3f to %.3f ns%s" $name $entry $early $late \
    [expr {$engine_estimated ? " (engine paths estimated)" : ""}]]
}
set spine_times [top_spine_arrivals]
set latest [expr {max($latest, [lindex $spine_times end])}]
set earliest [expr {min($earliest, [lindex $spine_times 0])}]
puts [format "Spine: %d registers %.3f to %.3f ns, %.3f ns after the centre" [llength $spine_times] \
  [lindex $spine_times 0] [lindex $spine_times end] [expr {[lindex $spine_times end] - $centre_out}]]
set measured [dict create margin [format "%.3f ns" $root_in] spine [format "%.3f ns" [expr {$centre_out - $root_in}]] \
  branch [format "%.3f ns" $branch_delay] centring [format "%.3f ns" $centring] \
  engine [format "%.3f ns%s" $engine_delay [expr {$estimated ? " est" : ""}]]]
puts "Insertion of core_clk at the slow corner on the placement's estimates:"
top_clock_budget_report $lengths $budget $measured
puts [format "Insertion %.3f to %.3f ns against %.1f ns, skew %.3f ns against %.1f ns" $earliest $latest \
  $::top_insertion_limit [expr {$latest - $earliest}] $::top_skew_limit]

# Repair setup, then hold, on the placement's estimates behind the tree
# As at the standard top: setup with no margin of the flow's own, hold only where it misses, since
# the route stage repairs both again on the global routes.
flow_finish_clock 0.0 [flow_tool_options top_hold_repair]
