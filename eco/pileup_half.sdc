# Rounding bit at the slow corner
# Times count from 2.0 ns after the clock edge, about the clock's latency
# at the lanes' registers. The settings and median registers' outputs come
# 0.45 ns after the edge but are given 0.8 ns for the wires across the lane,
# and the bit is due at 3.4 ns, ahead of the truncated pileup's middle bits.
create_clock -name clk -period 6.25

set_input_delay 0.8 -clock clk [all_inputs]
set_output_delay [expr {6.25 - 3.4}] -clock clk [get_ports half]

set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.01 [all_outputs]
