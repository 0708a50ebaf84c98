# Sign-off of the isolation engine, ECO revision at release 1.4
include = ["signoff/isolation_engine.limits.toml", "signoff/isolation_engine.shared.toml"]
design = "build/r14/design.json"
patience = 3

# The layout with the saturated-seed rule in spare gates, beside the 1.3
# layout that it starts from
[vars]
layouts = "build/r14/pnr"
layout = "eco"
start = "build/r13/pnr/eco"

[files]
synth = "build/r14/synth/isolation_engine.v"
def = "$layouts/$layout.def"
gds = "$layouts/$layout.gds"

# Modes
# The functional constraints take the revision's budgets: 3.4 ns for the
# tower inputs and the candidate outputs.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { revision = "eco" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Reset release windows, from the mean clock arrival at the registers
# like the port budgets (interface, section Resets)
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 10.0]

# Port budgets of the ECO revision
[[timing.port]]
name = ["tower_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

# Frozen since release 1.3
# Only metal and via layers may change: spare gates take the new logic
# where they stand.
[frozen]
start = "$start.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline", "base_layers"]

# Targets of release 1.4, those of release 1.3
# Setup margin on every path at slow, and hold no worse than release 1.2,
# whose worst hold slack at fast was 0.0437 ns on an SRAM data input
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.0436
