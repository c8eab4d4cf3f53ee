# Functional mode constraints

# Read the period and budgets of the grade
source constraints/grades.tcl

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Hold test mode low, so both reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

# Data slew limit
# The router's coupling estimate pushes a late edge by up to about its own
# transition time, so a tenth of the period keeps what any one stage can lose
# to crosstalk within a tenth of the cycle.
set_max_transition -data_path [expr {0.1 * $core_period}] [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core clock: column feed
set column_inputs [get_ports {col_valid col_sor col_ref[*] col_test[*]}]
set_input_delay {*}$core_outside -max $column_budget $column_inputs
set_input_delay {*}$core_outside -min 0.0 $column_inputs
set_output_delay {*}$core_outside -max $column_budget [get_ports col_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports col_ready]

# Core clock: pixel output
set pixel_outputs [get_ports {pix_valid pix_eor pix_test[*] pix_mapped[*]}]
set_input_delay {*}$core_outside -max $pixel_budget [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max $pixel_budget $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# Core clock: scan chains 0 to 7
# The chains do not shift in functional mode. Their ports take the pixel budget,
# so that every port stays timed once the chains are stitched.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $pixel_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $pixel_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Ring clock: control ring
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# Ring clock: scan chain 8
# Chain 8 takes the ring budget in functional mode for the same reason.
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# Crossing registers
# A synchronizer is named by its instance. Only its first stage takes the foreign
# signal, so the bounds below reach no other path.
set config_request [get_cells u_control_crossing.config_req*]
set config_request_sync [get_cells u_control_crossing.u_config_req_sync.*]
set config_acknowledge_sync [get_cells u_control_crossing.u_config_ack_sync.*]
set config_hold [get_cells u_control_crossing.config_hold*]
set config_capture [get_cells u_control_crossing.core_config*]
set status_request [get_cells u_control_crossing.status_req*]
set status_request_sync [get_cells u_control_crossing.u_status_req_sync.*]
set status_acknowledge_sync [get_cells u_control_crossing.u_status_ack_sync.*]
set status_hold [get_cells u_control_crossing.status_hold*]
set status_capture [get_cells u_control_crossing.ring_status*]

# Ring clock to core clock: configuration request and status acknowledge
# Each enters a two-flop synchronizer, so its delay is bounded to one core period
# instead of being timed against the nearest edge of an unrelated clock.
set_max_delay $core_period -ignore_clock_latency -from $config_request -to $config_request_sync
# Hold has no meaning between the two unrelated clocks.
set_false_path -hold -from $config_request -to $config_request_sync
# The status acknowledge is the ring's synchronized request and takes the same bound.
set_max_delay $core_period -ignore_clock_latency -from $status_request_sync -to $status_acknowledge_sync
# Hold has no meaning between the two unrelated clocks.
set_false_path -hold -from $status_request_sync -to $status_acknowledge_sync

# Ring clock to core clock: configuration word
# The word is held from its request until the acknowledge and is captured two core
# edges after the request is first sampled, so one core period of delay keeps it settled.
set_max_delay $core_period -ignore_clock_latency -from $config_hold -to $config_capture
# Hold has no meaning between the two unrelated clocks.
set_false_path -hold -from $config_hold -to $config_capture

# Core clock to ring clock: status request and configuration acknowledge
# Each enters a two-flop synchronizer, so its delay is bounded to one core period
# instead of being timed against the nearest edge of an unrelated clock.
set_max_delay $core_period -ignore_clock_latency -from $status_request -to $status_request_sync
# Hold has no meaning between the two unrelated clocks.
set_false_path -hold -from $status_request -to $status_request_sync
# The configuration acknowledge is the core's synchronized request and takes the same bound.
set_max_delay $core_period -ignore_clock_latency -from $config_request_sync -to $config_acknowledge_sync
# Hold has no meaning between the two unrelated clocks.
set_false_path -hold -from $config_request_sync -to $config_acknowledge_sync

# Core clock to ring clock: status word
# The word is held from its request until the acknowledge and is captured two ring
# edges after the request is first sampled, so one core period of delay keeps it settled.
set_max_delay $core_period -ignore_clock_latency -from $status_hold -to $status_capture
# Hold has no meaning between the two unrelated clocks.
set_false_path -hold -from $status_hold -to $status_capture

# Asynchronous resets
# Each reset pin reaches only the clears of its own synchronizer, whose release is
# resampled there, so its delay is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset.*]
# Removal is not checked on an assertion that is asynchronous by design.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset.*]
# The ring reset takes the same bound toward its own synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.*]
# Removal is not checked on an assertion that is asynchronous by design.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.*]
