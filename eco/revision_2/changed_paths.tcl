# Timing of the revision's changed registers

proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {PATHS_TOP PATHS_CORNER PATHS_LIBS PATHS_NETLIST PATHS_SPEF PATHS_PATCH SDC_FILE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# Read the finished top at one corner, with the engines as their timing views
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_spef $::env(PATHS_SPEF)

# Read the constraints on the built tree, stopping on any message
set ::clock_tree_built 1
with_output_to_variable messages [list read_sdc $::env(SDC_FILE)]
if {[string trim $messages] ne ""} {
  puts $messages
  fail "constraints $::env(SDC_FILE) did not read cleanly"
}
set_propagated_clock [all_clocks]

# Find the registers that the patch rewires
set registers {}
set handle [open $::env(PATHS_PATCH)]
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "break"} {
    lappend registers [lindex $fields 1]
  }
}
close $handle
if {[llength $registers] == 0} {
  fail "the patch rewires no register"
}

# Report setup and hold of each one's worst path
foreach register $registers {
  set pin [get_pins -quiet "$register/D"]
  if {[llength $pin] != 1} {
    fail "no data pin $register/D in the netlist"
  }
  foreach {delay check} {max setup min hold} {
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {[llength $path] != 1} {
      fail "no $check path ends at $register/D"
    }
    puts [format "Changed path %s %s %s: slack %.3f ns from %s (clock %s)" $register $::env(PATHS_CORNER) $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_name [get_property $path endpoint_clock]]]
    report_checks -path_delay $delay -to $pin -fields {slew cap} -digits 3
  }
}
