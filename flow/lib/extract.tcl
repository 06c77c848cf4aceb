# Routed wire extraction

# Read the kit, the macros and the routed layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the kit's nominal rules and write the wires
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extracted [llength [[ord::get_db_block] getNets]] nets of $::env(EXTRACT_DEF) into $::env(EXTRACT_SPEF)"
