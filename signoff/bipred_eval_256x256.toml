include = "signoff/bipred_eval_256x256.limits.toml"
design = "design_256x256.json"
# four times the default time-outs, because the RTL comparison's prover took
# 254 to 269 s on release 2.0 and the default stopped it, leaving 478 more
# compare points to the random runs
patience = 4

[files]
synth = "build/synth_256x256/bipred_eval.v"
def = "build/256x256/final/bipred_eval.def"
gds = "build/256x256/final/bipred_eval.gds"

# the variant takes release 2.0's slot: its outline, ports, pins and pin
# order are held to release 2.0's layout (run route_11), rebuilt by make
# start_2_0 from its own commit
[frozen]
start = "build/start_2_0/src/build/final/bipred_eval.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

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

# own checks of the routed layout, as the sign-off target runs them
[[fault]]
name = "scan_flop_skipped"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/scan_flop_skipped.py"
command = "make OUTLINE=256x256 scan_shift SCAN_NETLIST=build/256x256/final/bipred_eval.v SCAN_CHAINS=build/256x256/final/scan_chains.txt"
says = "SCAN SHIFT FAIL"
needs = ["build/256x256/final/bipred_eval.v", "build/256x256/final/scan_chains.txt"]

[[fault]]
name = "result_count_no_reset"
patch = "tests/faults/result_count_no_reset.patch"
command = "make OUTLINE=256x256 xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "loop_net_detour"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/net_detour.py u_cost_accumulate.live D 60"
command = "make OUTLINE=256x256 loop_report LOOP_TARGET=25 CLOCK_TREE=1 CHECK_DEF=build/256x256/final/bipred_eval.def CHECK_SPEF=build/256x256/final/bipred_eval.spef CHECK_SDC=build/256x256/final/bipred_eval.sdc THREADS=4"
says = "FAIL: the E7 loop has a worst setup slack"
needs = ["build/256x256/final/bipred_eval.def", "build/256x256/final/bipred_eval.spef"]

[[fault]]
name = "scan_en_late"
build = "python3 tests/faults/scan_en_late.py"
command = "make OUTLINE=256x256 scan_enable_report CLOCK_TREE=1 CHECK_DEF=build/256x256/final/bipred_eval.def CHECK_SPEF=build/256x256/final/bipred_eval.spef THREADS=4"
says = "FAIL: scan_en misses the shift period"
needs = ["build/256x256/final/bipred_eval.def", "build/256x256/final/bipred_eval.spef"]

[[fault]]
name = "port_clock_detour"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/net_detour.py 'u_res_skid.out_data[0]' CLK 60"
command = "make OUTLINE=256x256 port_skew CHECK_DEF=build/256x256/final/bipred_eval.def CHECK_SPEF=build/256x256/final/bipred_eval.spef CHECK_SDC=build/256x256/final/bipred_eval.sdc CLOCK_TREE=1 THREADS=4"
says = "port register arrivals lie more than 30.0 ps"
needs = ["build/256x256/final/bipred_eval.def", "build/256x256/final/bipred_eval.spef"]

[[fault]]
name = "memory_derate_dropped"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/memory_derate_dropped.py fakeram7_256x256"
command = "make OUTLINE=256x256 memory_read_report CHECK_DEF=build/256x256/final/bipred_eval.def CHECK_SPEF=build/256x256/final/bipred_eval.spef CHECK_SDC=build/256x256/final/bipred_eval.sdc THREADS=4"
says = "u_pred_store.u_pred_l0.u_macro reads without the memory derate"
needs = ["build/256x256/final/bipred_eval.def", "build/256x256/final/bipred_eval.spef", "build/256x256/final/bipred_eval.sdc"]

[[fault]]
name = "die_grown"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/die_grown.py"
command = "python3 scripts/check_outline.py flow/outline.json --def build/256x256/final/bipred_eval.def"
says = "FAIL: the outline differs from the one fixed at RTL freeze"
needs = ["build/256x256/final/bipred_eval.def"]

[[fault]]
name = "macro_mirrored"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/macro_mirrored.py"
command = "python3 scripts/check_macros.py build/256x256/final/bipred_eval.def build/256x256/final/floorplan.json"
says = "u_orig: orientation FN, planned R0"
needs = ["build/256x256/final/bipred_eval.def", "build/256x256/final/floorplan.json"]

[[fault]]
name = "pin_wrong_edge"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/pin_wrong_edge.py"
command = "python3 scripts/check_pins.py build/256x256/final/bipred_eval.def build/256x256/final/floorplan.json"
says = "res_valid: on top"
needs = ["build/256x256/final/bipred_eval.def", "build/256x256/final/floorplan.json"]

[[fault]]
name = "signal_on_m8"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/signal_on_m8.py"
command = "python3 scripts/check_layers.py build/256x256/final/bipred_eval.def flow/config.mk"
says = "FAIL: signal wiring on M8"
needs = ["build/256x256/final/bipred_eval.def"]

[[fault]]
name = "slvt_swap"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/slvt_swap.py"
command = "python3 scripts/check_vt.py build/256x256/final/bipred_eval.def"
says = "FAIL: SLVT share"
needs = ["build/256x256/final/bipred_eval.def"]

[[fault]]
name = "sync_first_stage_last"
build = "LAYOUT_DIR=build/256x256 python3 tests/faults/sync_first_stage_last.py"
command = "python3 scripts/check_scan.py build/256x256/final/bipred_eval.v"
says = "ends on the synchronizer first stage"
needs = ["build/256x256/final/bipred_eval.v"]
