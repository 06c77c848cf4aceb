# Count a finished level's hold cells and the hold slack that they buy
#
# The session is the flow's: the level's libraries of both corners, its ECO database, the ECO's
# extracted parasitics of each corner (HOLD_SPEF_SLOW, HOLD_SPEF_FAST) and the constraints read
# again on those wires behind the tree. Hold cells are the cells that the hold repairs put in (named
# hold...) and every delay cell (sg13g2_dly...). For each, the fast corner's least delay from its
# input to its output. For each endpoint whose worst hold path at the fast corner runs through hold
# cells, the slack and the delay of the hold cells on that path: the slack that they buy. Writes
# HOLD_OUT: lines "cell NAME MASTER AREA DELAY" and "end PIN SLACK BOUGHT", tab-separated, in ns
# and um2, and prints the sums. Stops where a hold cell has no timed arc.

source flow/lib/flow.tcl
flow_read_libraries
read_db $::env(INPUT_DB)
flow_read_constraints
flow_constraints_after_tree
foreach corner $::flow_corners {
  set spef $::env(HOLD_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    error "parasitics $spef of the $corner corner do not exist"
  }
  read_spef -corner $corner $spef
}
flow_constraints_on_wires

set handle [open $::env(HOLD_OUT) w]
set cells {}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match hold* $name] && ![string match sg13g2_dly* $master]} {
    continue
  }
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set delays {}
  foreach edge {rise fall} {
    set in [get_property $input arrival_min_$edge]
    set out [get_property $output arrival_min_$edge]
    if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e20 && abs($out) < 1e20} {
      lappend delays [expr {$out - $in}]
    }
  }
  if {[llength $delays] == 0} {
    error "hold cell $name has no timed arc at the fast corner"
  }
  set delay [tcl::mathfunc::min {*}$delays]
  set cell_area [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  set area [expr {$area + $cell_area}]
  dict set cells [get_full_name $output] $delay
  puts $handle [join [list cell $name $master [format %.3f $cell_area] [format %.6f $delay]] \t]
}
if {[dict size $cells] == 0} {
  error "the level has no hold cell"
}

set ends 0
set bought_total 0.0
set needed 0
set for_target 0
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$path_end check_role] ne "hold"} {
    continue
  }
  set bought 0.0
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $cells $pin]} {
      set bought [expr {$bought + [dict get $cells $pin]}]
    }
  }
  if {$bought == 0.0} {
    continue
  }
  set slack [get_property $path_end slack]
  incr ends
  set bought_total [expr {$bought_total + $bought}]
  if {$slack - $bought < 0.0} {
    incr needed
  }
  if {$slack - $bought < 0.05} {
    incr for_target
  }
  puts $handle [join [list end [get_full_name [get_property $path_end endpoint]] [format %.6f $slack] [format %.6f $bought]] \t]
}
close $handle
puts [format "Hold cells: %d of %.0f um2; %d endpoints have them on their worst hold path, buying %.3f ns in all; without them %d of these would miss hold and %d the target of +0.05 ns" \
  [dict size $cells] $area $ends $bought_total $needed $for_target]
