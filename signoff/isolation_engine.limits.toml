# Isolation engine: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells, twice the planned 105,000
cells = 210000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# Port budgets by interface, from the mean clock arrival at the port registers
[[timing.port]]
name = ["tower_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_apply", "ring_out"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput from the testbench's sustained workload
[[goal]]
figure = "bench_cycles_per_event"
max = 48

# Outline at RTL freeze: 62% starting utilization of 2.022 mm2 of cells,
# the twelve SRAMs' 0.606 mm2 and the keep-out, in a core inset 40 um
# (die 2,530 x 1,822 um)
[[goal]]
figure = "die_area_um2"
max = 4610000
