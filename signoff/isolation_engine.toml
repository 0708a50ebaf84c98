# Sign-off of the isolation engine, base revision
include = ["signoff/isolation_engine.limits.toml", "signoff/isolation_engine.shared.toml"]
design = "design.json"
patience = 3

# The layout judged: final, or an earlier stage with -D layout=6_place, in
# the build's layout folder or a kept copy of it (-D layouts=FOLDER)
[vars]
layouts = "build/pnr"
layout = "final"

[files]
synth = "build/synth/isolation_engine.v"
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
