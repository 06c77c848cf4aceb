# Engine power grid

source flow/trk_engine/setup.tcl

# Join cell and macro supply pins
flow_connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: cell rails and TopMetal1 straps, which are the engine's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 50.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0 -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.4 -spacing 2.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Check that every supply reaches the grid
flow_check_supplies

flow_save pdn
