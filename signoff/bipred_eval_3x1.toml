include = "signoff/bipred_eval_3x1.limits.toml"
design = "design.json"
# four times the default time-outs, because the RTL comparison's prover took
# 254 to 269 s on release 2.0 and the default stopped it, leaving 478 more
# compare points to the random runs
patience = 4

[files]
synth = "build/synth/bipred_eval.v"
def = "build/3x1/final/bipred_eval.def"
gds = "build/3x1/final/bipred_eval.gds"

# the derivative is release 2.0 in a 3:1 outline: its ports and the order of
# its pins along each edge are held to release 2.0's layout (run route_11),
# rebuilt by make start_2_0 from its own commit
[frozen]
start = "build/start_2_0/src/build/final/bipred_eval.def"
keep = ["ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/drivers.sdc", "constraints/func_timing.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drivers.sdc", "constraints/shift_timing.sdc"]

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
reason = "the core reset enters only its own two-flop synchronizer, which takes both of its edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "the ring reset enters only its own two-flop synchronizer, which takes both of its edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_sync.limit_request", "u_ring_sync.snapshot_request", "u_ring_sync.limit_ack", "u_ring_sync.snapshot_ack", "u_ring_sync.fetch"]
reason = "handshake flags between clk and ring_clk, each through its own two-flop synchronizer in ring_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.hold_cost", "u_ring_sync.hold_refine", "u_ring_sync.hold_fresh", "u_ring_sync.shadow"]
reason = "held data stays still while its request is raised, and is captured under an enable or clock gate that follows the synchronized request or acknowledge"

[[allow]]
what = "unread_input"
names = ["cand_data[48]", "cand_data[49]", "cand_data[50]", "cand_data[51]", "cand_data[52]", "cand_data[53]", "cand_data[54]", "cand_data[55]", "cand_data[56]", "cand_data[57]", "cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]"]
reason = "no descriptor kind uses bits 61 to 48; the interface leaves them zero"
