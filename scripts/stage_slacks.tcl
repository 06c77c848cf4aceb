# Time every endpoint of one layout stage's database, as the stage itself read it
#
# The session is the flow's: the level's libraries of both corners, the stage's database and the
# flow's constraints. The wires are the stage's own reading: the extracted parasitics named by
# STAGE_SPEF_SLOW and STAGE_SPEF_FAST where given (the route and ECO stages), else the estimates
# from the placement (the placement and clock tree stages). With CLOCK_TREE_BUILT set the clocks
# are propagated and the constraints read again behind the tree, as the stages after the tree do.
# Writes STAGE_OUT, one line for each endpoint and side, tab-separated: side (max or min), corner,
# check, slack in ns, endpoint pin, the arrival at the path's start pin (the launching clock's
# latency and, from a register, its clock to output), the data arrival and the capturing clock's
# delay at the endpoint, in ns.
# Setup is read at the slow corner, hold at the fast one.

source flow/lib/flow.tcl
flow_read_libraries
read_db $::env(INPUT_DB)
flow_read_constraints

if {[info exists ::env(STAGE_SPEF_SLOW)]} {
  foreach corner $::flow_corners {
    set spef $::env(STAGE_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
      error "parasitics $spef of the $corner corner do not exist"
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  flow_constraints_after_tree
  if {[info exists ::env(STAGE_SPEF_SLOW)]} {
    flow_constraints_on_wires
  }
}

set handle [open $::env(STAGE_OUT) w]
set lines 0
foreach {side corner} {max slow min fast} {
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    puts $handle [join [list $side $corner [$path_end check_role] [format %.6f $slack] \
      [get_full_name [get_property $path_end endpoint]] \
      [format %.6f [get_property [lindex [get_property $path_end points] 0] arrival]] \
      [format %.6f [expr {[$path_end data_arrival_time] * 1e9}]] [format %.6f [expr {[$path_end target_clk_delay] * 1e9}]]] \t]
    incr lines
  }
}
close $handle
if {$lines == 0} {
  error "no endpoint was timed"
}
puts "Timed $lines endpoints and sides into $::env(STAGE_OUT)"
