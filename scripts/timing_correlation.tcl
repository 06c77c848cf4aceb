# Time every endpoint of a finished level in the flow's own session
#
# The session is the flow's: its libraries of both corners (or of VIEW_CORNER alone), the level's
# database, the parasitics named by
# CORRELATION_SPEF_SLOW and CORRELATION_SPEF_FAST, each read for its corner (the same file for
# both reads a nominal extraction at both, as the flow did before release 1.3), and the flow's
# constraints read again after the tree on those wires. Writes CORRELATION_OUT, one line for
# each endpoint and side, tab-separated: side (max or min), corner, check, slack in ns, endpoint
# pin, startpoint. Setup is read at the slow corner, hold at the fast one.

source flow/lib/flow.tcl
flow_read_libraries
read_db $::env(INPUT_DB)
flow_read_constraints

foreach corner $::flow_corners {
  set spef $::env(CORRELATION_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    error "parasitics $spef of the $corner corner do not exist"
  }
  read_spef -corner $corner $spef
}

# Pick the port budgets' reference registers on these wires
set ::clock_tree_built 1
flow_constraints_on_wires

set handle [open $::env(CORRELATION_OUT) w]
set lines 0
foreach {side corner} {max slow min fast} {
  if {$corner ni $::flow_corners} {
    continue
  }
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    puts $handle [join [list $side $corner [$path_end check_role] [format %.6f $slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]] \t]
    incr lines
  }
}
close $handle
if {$lines == 0} {
  error "no endpoint was timed"
}
puts "Timed $lines endpoints and sides into $::env(CORRELATION_OUT)"
foreach {side corner check} {max slow setup min fast hold} {
  if {$corner in $::flow_corners} {
    puts [format "Worst %s %s %.3f ns" $corner $check [worst_slack -$side -corner $corner]]
  }
}
