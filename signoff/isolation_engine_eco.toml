# Sign-off of the isolation engine, ECO revision
include = ["signoff/isolation_engine.limits.toml", "signoff/isolation_engine.shared.toml"]
design = "design.json"
patience = 3

# The ECO layout, beside the base layout that it starts from
[vars]
layouts = "build/pnr"
layout = "eco"

[files]
synth = "build/synth/isolation_engine.v"
def = "$layouts/$layout.def"
gds = "$layouts/$layout.gds"

# Modes
# The release was signed off with the functional constraints as its layout
# was made, before the reset window.
# The functional constraints take the revision's budgets: 3.4 ns for the
# tower inputs and the candidate outputs.
[[mode]]
name = "func"
sdc = ["constraints/layout_func.sdc"]
vars = { revision = "eco" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen since the base layout
[frozen]
start = "$layouts/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "outline"]
except = ["cand_*"]
reason = "the candidate pins move to the north edge, east half, which is what this revision is for"
