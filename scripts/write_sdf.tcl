# Write the delays of the finished levels as SDF, flat across the hierarchy
#
# The top's netlist and the engine's are linked together, each engine instance to the engine's own
# netlist, with the top's parasitics and the engine's under each engine instance, as flat timing
# reads them. One corner's cell and macro Liberty is read, with the functional constraints and
# propagated clocks, so that every cell delay is taken at the slew and load of the routed layout.
# The SDF holds the cell and macro delays, the wire delays from each driver to each load across the
# hierarchy, and the timing check limits; the constraints' derates do not enter it.
#
# Beside it the script lists the crossing endpoints: the pins that paths reach from another clock.
# The constraints bound such a path by a maximum delay and check no hold on it, so a run with
# unrelated clocks may meet the capturing flop's checks at any phase. scripts/sdf_models.py leaves
# out the checks of those that are synchronizer flops, which are there to take such data.

source scripts/hier_timing.tcl

set corner $::env(SDF_CORNER)
if {$corner ni {slow typ fast}} {
  error "corner $corner is none of slow, typ and fast"
}
set top $::env(DESIGN_NAME)
set blocks $::env(BLOCK_INSTANCES)
set out $::env(RESULTS_DIR)
puts "Writing the SDF of $top flat at the $corner corner"

# Read the corner's Liberty; the timer needs no LEF for this
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(NUM_CORES)
}

# Link the netlists as one hierarchy, each engine instance to the engine's netlist
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    error "netlist $netlist does not exist"
  }
  read_verilog $netlist
}
link_design $top
foreach name $blocks {
  set inst [get_cells -quiet $name]
  if {[llength $inst] != 1 || ![get_property $inst is_hierarchical]} {
    error "instance $name is not linked to its netlist"
  }
}
set leaves [get_cells -hierarchical -quiet -filter is_hierarchical==0 *]
puts "Linked $top with [llength $leaves] leaf instances; [join $blocks {, }] from their own netlist"
hier_read_parasitics $blocks
hier_check_parasitics
hier_read_constraints

# Say how the design stands, as the constraints time it
report_tns
report_worst_slack -max
report_worst_slack -min

# Time the flops' reset arcs too, which the timer leaves out by default and would write as no delay;
# paths through them also reach crossing pins
set sta_preset_clear_arcs_enabled 1

# List the crossing endpoints
# The clocks are unrelated, so every path from one clock to another is a crossing; its endpoint is
# a pin of the capturing flop.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set crossings {}
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set name [get_full_name [get_property $path_end endpoint]]
      # Output ports are no flop's pins
      if {[string first / $name] < 0 || [dict exists $crossings $name]} {
        continue
      }
      dict set crossings $name [list $from $to]
    }
  }
}
set handle [open $out/crossings.txt w]
foreach name [lsort [dict keys $crossings]] {
  lassign [dict get $crossings $name] from to
  puts $handle "$name $from $to"
}
close $handle
puts "Crossing endpoints: [dict size $crossings], written to $out/crossings.txt"
if {[dict size $crossings] == 0} {
  error "no crossing endpoint was found, though the design has [llength $clocks] clocks"
}

# Write the delays
set file $out/${top}_$corner.timer.sdf.gz
write_sdf -divider / -no_timestamp -no_version -gzip $file
puts "Wrote $file"
