# Write one mode's constraints as the finished block reads them
#
# Run by OpenSTA (sta -no_init -exit) with:
#   SDC_TOP        the level's module
#   SDC_SLOW_LIBS  Liberty files of the cells, macros and hardened blocks at the slow corner
#   SDC_FAST_LIBS  the same at the fast corner
#   SDC_NETLIST    the level's final netlist
#   SDC_SLOW_SPEF  its extracted wires at the slow corner
#   SDC_FAST_SPEF  the same at the fast corner
#   SDC_FILE       the mode's source constraints
#   SDC_OUT        the constraints file to write
#
# The source constraints are read as sign-off reads them, on the routed netlist with its wires and
# its propagated clock tree at both corners, each corner on its own wires, so that every port budget is written as a number
# against the register nearest the clock's mean arrival. The boundary's driving cell is left out,
# as in the timing views, since it would name one corner's library; the source files state it.

proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {SDC_TOP SDC_SLOW_LIBS SDC_FAST_LIBS SDC_NETLIST SDC_SLOW_SPEF SDC_FAST_SPEF SDC_FILE SDC_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# Read the level at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(SDC_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SDC_[string toupper $corner]_SPEF)
}

# Read the mode's constraints on the built tree, stopping on any message
set ::sdc_view 1
set ::clock_tree_built 1
with_output_to_variable messages [list read_sdc $::env(SDC_FILE)]
if {[string trim $messages] ne ""} {
  puts $messages
  fail "constraints $::env(SDC_FILE) did not read cleanly"
}

# Write them with every budget worked out
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
puts "Wrote $::env(SDC_OUT) from $::env(SDC_FILE): [llength [all_clocks]] clocks"
