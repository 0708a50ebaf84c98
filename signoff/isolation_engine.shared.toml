# Sign-off of the isolation engine: what both revisions share

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; test_mode only opens the clock gates and bypasses the reset synchronizers for scan, and is held at 0 in functional mode"

[power]
mode = "func"
workload = "test=workload,seed=1"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req"]
to = ["u_config.u_req_sync.meta"]
reason = "apply request, a level of the four-phase handshake, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ack"]
to = ["u_ring.u_ack_sync.meta"]
reason = "acknowledge, a level of the four-phase handshake, into the ring's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings"]
gated_by = ["u_config.u_req_sync.q"]
reason = "the chain is frozen while the request is high, and the core copies it only at step 1 with the synchronized request high, at least three core cycles after the request rose"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset pins straight to the flops so that the tester controls the reset"
