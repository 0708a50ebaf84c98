# Sign-off of the isolation engine, base revision at release 1.1
include = ["signoff/isolation_engine.limits.toml", "signoff/isolation_engine.shared.toml"]
design = "build/r11/design.json"
patience = 3

# The base layout after the functional ECO, beside the 1.0 layout that it
# starts from
[vars]
layouts = "build/r11/pnr"
layout = "final"
start = "build/pnr/final"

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

# Frozen since release 1.0
# The logic changes by the rounding patch, and nothing else may move.
[frozen]
start = "$start.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
