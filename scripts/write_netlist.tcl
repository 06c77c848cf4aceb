# Netlist of a stage

# Read the stage's layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(STAGE_DEF)

# Write it as the simulator reads it
write_verilog $::env(RESULTS_DIR)/netlist.v
puts "Wrote $::env(RESULTS_DIR)/netlist.v from $::env(STAGE_DEF)"
