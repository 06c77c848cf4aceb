# Top constraints

# Select mode
if {![info exists ::sdc_mode]} {
  set ::sdc_mode func
}
set shifting [expr {$::sdc_mode eq "shift"}]

# Create clocks
# In shift the core and link clocks run at 40 ns on their own ports.
if {$shifting} {
  set core_period 40.0
  set link_period 40.0
} else {
  set core_period 8.333
  set link_period 12.5
}
set tck_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test controls
# The layout flow leaves scan_en free, so that shift paths are repaired at the functional clock.
set_case_analysis $shifting [get_ports test_mode]

# Hold the test access port in reset while the chains shift
# Its flops are on no chain, and in test mode trst_n reaches them without its synchronizer.
if {$shifting} {
  set_case_analysis 0 [get_ports trst_n]
}
if {![info exists ::sdc_test_free]} {
  set_case_analysis $shifting [get_ports scan_en]
}

# Set board environment
# The block's timing views are written without the driving cell, which would name the slow
# library in every corner's view.
if {![info exists ::sdc_view]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Budget ports from the mean clock arrival at their registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link [at_mean_arrival link_clk]
set test [at_mean_arrival tck]
set core_share [expr {0.45 * $core_period}]
set link_share [expr {0.45 * $link_period}]
set tck_share [expr {0.45 * $tck_period}]

# Hit links
# In shift every port has 45% of the 40 ns clock, also the hit and track ports.
set hit_inputs [get_ports {s1_data* s1_valid s2_data* s2_valid s3_data* s3_valid}]
if {$shifting} {
  set hit_budget $link_share
} else {
  set hit_budget 5.6
}
set_input_delay {*}$link -max $hit_budget $hit_inputs
set_input_delay {*}$link -min 0.0 $hit_inputs
set_input_delay {*}$link -max $link_share [get_ports link_rst_n]
set_input_delay {*}$link -min 0.0 [get_ports link_rst_n]
set_output_delay {*}$link -max $link_share [get_ports {s1_ready s2_ready s3_ready}]
set_output_delay {*}$link -min 0.0 [get_ports {s1_ready s2_ready s3_ready}]

# Tracks
if {$shifting} {
  set track_budget $core_share
} else {
  set track_budget 3.3
}
set_output_delay {*}$core -max $track_budget [get_ports {trk_data* trk_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {trk_data* trk_valid}]
set_input_delay {*}$core -max $core_share [get_ports {trk_ready core_rst_n}]
set_input_delay {*}$core -min 0.0 [get_ports {trk_ready core_rst_n}]

# Test access port
set_input_delay {*}$test -max $tck_share [get_ports {tms tdi trst_n}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$test -max $tck_share [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# Scan
# Chains 0 to 6 shift on core_clk and chain 7 on link_clk, so each scan port is timed on the
# clock of its own chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_share [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_share $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_share $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$link -max $link_share [get_ports {scan_in[7]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link -max $link_share [get_ports {scan_out[7]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[7]}]

# Bound the clock-domain crossings
# Link FIFO pointers cross in Gray code and reset releases and BIST handshakes through two-flop
# synchronizers, so only the spread between bits matters: each crossing is held to one core
# period without clock latency, which keeps a Gray count's bits within one write. Hold is not
# checked across clocks that have no phase relation.
set crossing_limit 8.0
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Each reset input is asynchronous to the other clocks and enters their domains only through a
# two-flop reset synchronizer. Its path from the pin is held to one period of the capturing clock
# beyond the pin's own budget, so an assertion is seen there within two edges.
set_max_delay [expr {$core_share + $link_period}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks link_clk]
set_max_delay [expr {$core_share + $tck_period}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks tck]
set_max_delay [expr {$link_share + $core_period}] -ignore_clock_latency -from [get_ports link_rst_n] -to [get_clocks core_clk]

# The layout flow leaves scan_en free only so that shift paths get hold repair. At the functional
# clocks its paths into link_clk registers have no meaning, since it is held in every mode at
# sign-off, and repairing them as crossings would cost cells.
if {[info exists ::sdc_test_free]} {
  set_false_path -from [get_ports scan_en] -to [get_clocks link_clk]
}

# The BIST start enters core_clk through a synchronizer, and its status is read in tck only
# once done has been seen there, so it stands still while it crosses.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
