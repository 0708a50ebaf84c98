# Isolation engine, functional mode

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

# Test controls
# Scan shift and test mode are held off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Tower and candidate budgets by revision
# The ECO revision, with the output bus moved north, gives both 3.4 ns
# outside the block.
# The revision is the Tcl variable revision of the session, base unless set.
if {![info exists ::revision]} {
  set ::revision base
}
set tower_input_max [dict get {base 2.5 eco 3.4} $::revision]
set candidate_output_max [dict get {base 2.8 eco 3.4} $::revision]

# Tower input
set_input_delay {*}$core -max $tower_input_max [get_ports tower_*]
set_input_delay {*}$core -min 0.0 [get_ports tower_*]

# Candidate output
set_output_delay {*}$core -max $candidate_output_max [get_ports cand_*]
set_output_delay {*}$core -min 0.0 [get_ports cand_*]

# Ring interface
set ring_inputs [get_ports {ring_in ring_shift ring_apply}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan ports, chains 0 to 15 on clk and 16, 17 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set ring_scan_in {scan_in[16] scan_in[17]}
set ring_scan_out {scan_out[16] scan_out[17]}

set_input_delay {*}$core -max 10.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_input_delay {*}$ring -max 10.0 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$ring -max 10.0 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0.0 [get_ports $ring_scan_out]

# scan_en and test_mode reach both domains and are timed from clk alone
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 10.0 $test_controls
set_input_delay {*}$core -min 0.0 $test_controls

# With scan_en low every flop ignores its scan input, and scan_out carries
# nothing that the chip reads. Shift mode times these ports. Note that the
# paths exist only once the chains are stitched.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Resets
# Both resets are asserted asynchronously and released through the
# two-stage synchronizer of their own clock. The release is timed as an
# input of that clock, counted like the port budgets: rst_n rises 0 to
# 4.25 ns after a clk edge, and ring_rst_n 0 to 10 ns after a ring_clk edge
# (interface, section Resets). Recovery and removal at both synchronizer
# stages then hold the edge at which the release is taken.
set_input_delay {*}$core -max 4.25 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 10.0 [get_ports ring_rst_n]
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
