# Isolation engine, scan shift mode

# Both clocks come from the tester at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# The tester holds scan_en and test_mode high for the whole shift, which
# opens every clock gate and hands the resets to the pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Core side, chains 0 to 15
# With test_mode high the resets bypass their synchronizers, so the tester
# drives them as clocked inputs here.
set core_inputs [get_ports [concat tower_* rst_n $core_scan_in]]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs

set core_outputs [get_ports [concat cand_* $core_scan_out]]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring side, chains 16 and 17
set ring_inputs [get_ports {ring_in ring_shift ring_apply ring_rst_n scan_in[16] scan_in[17]}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out scan_out[16] scan_out[17]}]
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Test controls
# scan_en and test_mode reach both domains and are timed from clk alone,
# whose shift edges are those of ring_clk.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 10.0 $test_controls
set_input_delay {*}$core -min 0.0 $test_controls

# Request, ring to core
# ring_req reaches clk at the first flop of u_req_sync, so the path is bounded
# by one core period rather than timed between the clocks. The two
# clock trees are balanced apart, so the crossings keep their bounds here.
set request_sync [get_pins u_config.u_req_sync.meta*/D]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# Acknowledge, core to ring
# core_ack reaches ring_clk at the first flop of u_ack_sync, bounded alike.
set acknowledge_sync [get_pins u_ring.u_ack_sync.meta*/D]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Settings, ring chain to the core copy
# The core samples the frozen chain without a synchronizer, and the path
# keeps the functional bound of one core period.
set settings_copy [get_pins {u_config.mask*/D u_config.seed_threshold*/D u_config.staging*/D}]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to $settings_copy
set_false_path -hold -from [get_clocks ring_clk] -to $settings_copy
