# Placed parasitic estimates

source flow/lib/flow.tcl

# Read one corner and the placed database, with that corner's wire values
flow_read_libraries
read_db $::env(INPUT_DB)
flow_corner_rc

# Write the placement estimates of every net
# These stand in for extracted parasitics until the levels are routed. Timing on them is for
# development only, and the rules that use them mark every figure so.
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
  error "no parasitics were written to $::env(SPEF_FILE)"
}
puts "Wrote placement estimates to $::env(SPEF_FILE)"
