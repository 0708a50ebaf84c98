# Sign-off of the isolation engine, base revision at release 1.3
include = ["signoff/isolation_engine.limits.toml", "signoff/isolation_engine.shared.toml"]
design = "build/r11/design.json"
patience = 3

# The base layout with its spare groups, beside the 1.2 layout that it
# starts from
[vars]
layouts = "build/r13/pnr"
layout = "final"
start = "build/r12/pnr/final"

[files]
synth = "build/r11/synth/isolation_engine.v"
def = "$layouts/$layout.def"
gds = "$layouts/$layout.gds"

# Modes
# The release was signed off with the functional constraints as its layout
# was made, before the reset window.
[[mode]]
name = "func"
sdc = ["constraints/layout_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen since release 1.2
# Spare groups and their ties go into free sites, and nothing else may
# move, change size or go.
[frozen]
start = "$start.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_g*_sdfrbpq_2_0"]
reason = "the spare flip-flops are added registers whose clock pins their groups' tie cells hold low, so they are no sinks of the clock tree, whose cells, places and sinks stay those of 1.2"

# Targets of release 1.3, those of release 1.2
# Setup margin on every path at slow, and hold no worse than release 1.2,
# whose worst hold slack at fast was 0.0437 ns on an SRAM data input
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.0436
