# Isolation engine, implementation constraints for synthesis and layout

# Core clock, 160 MHz
create_clock -name clk -period 6.25 [get_ports clk]

# Ring clock, 40 MHz, asynchronous to clk
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en and test_mode have no case analysis here, so the scan paths of the
# shift mode are timed and repaired for hold along with the functional ones.

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules for repair
# The kit allows 2.5 ns of slew, which lets a weak gate drive a net across the
# die. We repair to 0.75 ns, and to the fanout of 8 that sign-off holds every
# net to on this kit.
set_max_transition 0.75 [current_design]
set_max_fanout 8 [current_design]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Tower input
set_input_delay {*}$core -max 2.5 [get_ports tower_*]
set_input_delay {*}$core -min 0.0 [get_ports tower_*]

# Candidate output
set_output_delay {*}$core -max 2.8 [get_ports cand_*]
set_output_delay {*}$core -min 0.0 [get_ports cand_*]

# Ring interface
set ring_inputs [get_ports {ring_in ring_shift ring_apply}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan ports
# Shift allows 10 ns of a 40 ns period at each scan port. We give scan_in and
# scan_out the same quarter of the functional periods (1.5625 ns on clk, 6.25
# ns on ring_clk), which the functional clocks make the harder case.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set ring_scan_in {scan_in[16] scan_in[17]}
set ring_scan_out {scan_out[16] scan_out[17]}

set_input_delay {*}$core -max 1.5625 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_input_delay {*}$ring -max 6.25 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$core -max 1.5625 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$ring -max 6.25 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0.0 [get_ports $ring_scan_out]

# scan_en and test_mode reach both domains. We time them from clk alone,
# since a second launch from ring_clk would pair the two asynchronous clocks
# on every path that they start.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 10.0 $test_controls
set_input_delay {*}$core -min 0.0 $test_controls

# scan_en and test_mode fan out to every flop and clock gate, but the tester
# changes them only between shift cycles of 40 ns. Setup gets six core periods
# (37.5 ns) with the 10 ns budget of shift, and hold stays at the launch edge.
set_multicycle_path -setup -start 6 -from $test_controls
set_multicycle_path -hold -start 5 -from $test_controls

# Resets
# Both resets are asserted asynchronously and released through reset_sync,
# so they follow neither clock. The bound of one core period also covers the
# test-mode bypass, which takes rst_n straight to every core flop.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# In shift the tester drives the resets as clocked inputs, held from the
# clock edge (the shift mode's budgets). Their hold and removal budgets stand
# here too, so that hold repair covers the short paths into the reset
# synchronizers, which the functional mode leaves untimed.
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# Request, ring to core
# ring_req reaches clk at the first flop of u_req_sync, so the path is bounded
# by one core period rather than timed between the clocks.
set request_sync [get_pins u_config.u_req_sync.meta*/D]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# Acknowledge, core to ring
# core_ack reaches ring_clk at the first flop of u_ack_sync, bounded alike.
set acknowledge_sync [get_pins u_ring.u_ack_sync.meta*/D]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Settings, ring chain to the core copy
# The core samples the chain without a synchronizer. The chain has been
# frozen since the request rose, at least three core cycles before the copy
# edge, so the path needs only a bound of one core period.
set settings_copy [get_pins {u_config.mask*/D u_config.seed_threshold*/D u_config.staging*/D}]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to $settings_copy
set_false_path -hold -from [get_clocks ring_clk] -to $settings_copy
