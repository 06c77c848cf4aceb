# Synthesis script
#
# Run by gatesyn from the project's root: gatesyn tools/synth.tcl. The make include passes
# the design through the environment (SYNTH_*).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Read libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Read sources
# Hardened partitions and memories stay instances, timed by their own Liberty.
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

# Keep registers as written
# Sign-off pairs registers with the RTL by name, so none is joined, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs $::env(SYNTH_RESETS)

# Read constraints
set ::sdc_test_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and write
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
