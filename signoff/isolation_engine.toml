# Sign-off of the isolation engine, base revision
include = "signoff/isolation_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/isolation_engine.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; test_mode only opens the clock gates and bypasses the reset synchronizers for scan, and is held at 0 in functional mode"

[power]
mode = "func"
workload = "test=workload,seed=1"
