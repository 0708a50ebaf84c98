# Incrementer at the slow corner
# Times count from 2.0 ns after the clock edge, about the clock's latency
# at the lanes' registers. The truncated pileup comes out of the
# multiplier's final adder low bits first, and each bit is given its latest
# arrival over the twelve slots of both 1.0 layouts plus 0.3 ns, which the
# patch's load and the rerouted nets took in a first trial. The pileup
# registers' earliest required time, 7.48 ns, gives the output delay, less
# 0.05 ns. The rounding bit is due at 3.4 ns but is given 4.6 ns here, so
# that it joins each carry last and not at the head of the chain.
create_clock -name clk -period 6.25

set_input_delay 4.6 -clock clk [get_ports half]
set truncated_arrivals {3.83 3.98 4.15 4.35 4.53 4.77 4.79 4.99 5.15 5.25 5.36}
for {set bit 0} {$bit <= 10} {incr bit} {
  set_input_delay [lindex $truncated_arrivals $bit] -clock clk [get_ports "truncated\[$bit\]"]
}
set_output_delay 0.82 -clock clk [get_ports rounded*]

set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.01 [all_outputs]
