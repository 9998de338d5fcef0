include = "signoff/bipred_eval.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bipred_eval.v"
def = "build/final/bipred_eval.def"
gds = "build/final/bipred_eval.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode every flop loads its scan input, so the resets reach no synchronizer chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_sync.limit_request", "u_ring_sync.snapshot_request", "u_ring_sync.limit_ack", "u_ring_sync.snapshot_ack", "u_ring_sync.fetch"]
reason = "handshake flags between clk and ring_clk, each through its own two-flop synchronizer in ring_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.hold_cost", "u_ring_sync.hold_refine", "u_ring_sync.hold_fresh", "u_ring_sync.shadow"]
reason = "held data stays still while its request is raised, and is captured under an enable or clock gate that follows the synchronized request or acknowledge"
