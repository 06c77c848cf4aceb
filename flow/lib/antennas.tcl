# Antenna check of a routed layout with OpenROAD's check, as sign-off runs it

# Read the kit, the macros and the blocks, and the routed layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

# Stop on a layout without wires, where the check would judge nothing
set wired 0
foreach net [[ord::get_db_block] getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {!$wired} {
  error "$::env(ANTENNA_DEF) has no routed net"
}
check_antennas -report_file $::env(ANTENNA_REPORT)
puts "Checked the antennas of $::env(ANTENNA_DEF) into $::env(ANTENNA_REPORT)"
