# Engine constraints

# Select mode
if {![info exists ::sdc_mode]} {
  set ::sdc_mode func
}
if {$::sdc_mode eq "shift"} {
  set period 40.0
} else {
  set period 8.333
}

# Create core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test controls
# The layout flow leaves scan_en free, so that shift paths are repaired at the functional clock.
set shifting [expr {$::sdc_mode eq "shift"}]
set_case_analysis $shifting [get_ports test_mode]
if {![info exists ::sdc_test_free]} {
  set_case_analysis $shifting [get_ports scan_en]
}

# Set boundary environment
# The engine's timing views are written without the driving cell, which would name the slow
# library in every corner's view and count its delay into every arc.
if {![info exists ::sdc_view]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Budget ports against the top
# Every engine port is flop to flop across the boundary. The engine keeps 40% of the period for
# its side (port to capture flop, launch flop to port) and leaves 60% to the top's wires in the
# spine and channels, so the external delay on each side is 0.6 of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set external [expr {0.6 * $period}]

# Load lanes and slice control
set_input_delay {*}$outside -max $external [get_ports {core_rst_n ld_start* ld_length* ld_overlap* ld_close ld_s*_valid ld_s*_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {core_rst_n ld_start* ld_length* ld_overlap* ld_close ld_s*_valid ld_s*_data*}]
set_output_delay {*}$outside -max $external [get_ports {ld_ready ld_s*_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {ld_ready ld_s*_ready}]

# Configuration
set_input_delay {*}$outside -max $external [get_ports cf_*]
set_input_delay {*}$outside -min 0.0 [get_ports cf_*]

# Tracks and status
set_input_delay {*}$outside -max $external [get_ports tk_ready]
set_input_delay {*}$outside -min 0.0 [get_ports tk_ready]
set_output_delay {*}$outside -max $external [get_ports {tk_valid tk_data* tk_last tk_boundary* tk_overlap* st_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {tk_valid tk_data* tk_last tk_boundary* tk_overlap* st_*}]

# Memory BIST command and result
set_input_delay {*}$outside -max $external [get_ports {bist_en bist_op* bist_addr* bist_data bist_clear}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_en bist_op* bist_addr* bist_data bist_clear}]
set_output_delay {*}$outside -max $external [get_ports bist_fail*]
set_output_delay {*}$outside -min 0.0 [get_ports bist_fail*]

# Scan
set_input_delay {*}$outside -max $external [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $external [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
