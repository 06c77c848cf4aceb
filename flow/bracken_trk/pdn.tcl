# Top power grid

source flow/bracken_trk/setup.tcl
source flow/lib/taps.tcl

# Join cell and macro supply pins
flow_connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre one TopMetal2 pair in the channel between the engine rows
# The pitch then repeats it over the engines; a channel left without a pair would get straps
# that the grid generator packs closer than the kit's 5 um for wide TopMetal2.
set block [ord::get_db_block]
set rows {}
foreach engine [top_engines] {
  lappend rows [ord::dbu_to_microns [[$engine getBBox] yMin]] [ord::dbu_to_microns [[$engine getBBox] yMax]]
}
set rows [lsort -real -unique $rows]
set channel_middle [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set strap_width 10.0
set strap_spacing 6.0
set strap_pitch 60.0
set pair_offset [expr {$channel_middle - ($strap_width + $strap_spacing) / 2 - $core_south}]
set strap_offset [expr {fmod($pair_offset, $strap_pitch)}]

# Build the core grid: cell rails, TopMetal1 in the spine, margins and channels, TopMetal2 over all
# TopMetal2 pairs keep 6 um apart, over the kit's 5 um for wide lines that run side by side.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# TopMetal1 straps are 10 um wide, so that the via stacks down to the cell rails have cuts enough
# for the current that the rails next to the north taps draw.
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 6.0 -pitch 60.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each engine's TopMetal1 supply pins from TopMetal2
define_pdn_grid -name engines -macro -cells [list [top_engine_master]] -voltage_domains CORE
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# Cross the turned memories' Metal4 supply pins with TopMetal1
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0 -starts_with POWER
add_pdn_stripe -grid memories -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# Draw the pad ring's taps: three on the north edge, two on the south, VDD west of VSS
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set tap_width 30.0
set tap_gap 10.0
set offset [expr {($tap_width + $tap_gap) / 2}]
foreach {edge part whole} {north 1 6 north 1 2 north 5 6 south 1 4 south 3 4} {
  set centre [expr {$width * $part / $whole}]
  taps_add $vdd $vss TopMetal2 [expr {$centre - $offset}] $tap_width $edge west 5.0 5.0
  taps_add $vss $vdd TopMetal2 [expr {$centre + $offset}] $tap_width $edge east 5.0 5.0
}
taps_remove_loose $vdd TopMetal2
taps_remove_loose $vss TopMetal2

flow_check_supplies
flow_save pdn
