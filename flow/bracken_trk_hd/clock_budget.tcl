# Insertion budget of core_clk by segment

# Release 1.8's segments at the slow corner on sign-off's wires (run S23), as {length um, delay ns}
# The lengths follow the plan's route: the south margin from the pin to the spine's foot, the spine
# from its foot to the die centre, the branch from the centre to the farthest engine clock pin.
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
