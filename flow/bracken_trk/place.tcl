# Top placement

source flow/bracken_trk/setup.tcl

# Spread the cells with timing around the placed pins and blocks
global_placement -timing_driven -density 0.6

# Stitch the scan chains by location, one clock per chain
# Seven chains run on core_clk and carry the engines' own chains as pieces; the eighth runs on
# link_clk. tck flops stay off the chains.
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set engine_chains [scan_segments trk_engine {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} $::env(ENGINE_CHAIN_LENGTHS)]
scan_stitch core_clk $core_inputs $core_outputs 60.0 *.meta* $engine_chains
scan_stitch link_clk {scan_in[7]} {scan_out[7]} 60.0 *.meta*

# Buffer every port at its pin
# Each input then loads the chip's driver with one cell and each output is driven by one, as the
# port budgets assume; without this an input could reach logic directly where no repair happened
# to buffer it (s2_valid in one build).
buffer_ports -inputs -outputs

# Repair limits and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
flow_connect_supplies

# Stop on gaps in constraints, illegal macros and loose supplies
flow_check_constraints
flow_check_macros
flow_check_supplies

flow_report_timing place
write_verilog $::env(RESULTS_DIR)/place.v
flow_save place
