include = "signoff/bipred_eval.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bipred_eval.v"
def = "build/final/bipred_eval.def"
gds = "build/final/bipred_eval.gds"

# release 1.2 is an ECO on the routed layout of release 1.1 (run route_7),
# rebuilt by make start from its own commit
[frozen]
start = "build/start/src/build/final/bipred_eval.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "The 97 registers of REFINE_WINS (ev_refine_win, refine_wins, shadow and snapshot bits 191 to 160) are new sinks of the clock tree, and so are the 17 spare flops, whose clock pins are tied low. The 192 gates listed by name are the old read mux of ring_node, left without a load once read_rest and ring_out took the cones of release 1.2, and swept by the ECO stage (build/flow/reports/asap7/bipred_eval/eco/eco_swept.txt). No fill is listed: the check counts none, and the ECO puts back every fill cell that no new cell covers."
except = [
    "u_cu_control.ev_refine_win*", "u_ring_sync.refine_wins*", "u_ring_sync.shadow*160*",
    "u_ring_sync.shadow*161*", "u_ring_sync.shadow*162*", "u_ring_sync.shadow*163*",
    "u_ring_sync.shadow*164*", "u_ring_sync.shadow*165*", "u_ring_sync.shadow*166*",
    "u_ring_sync.shadow*167*", "u_ring_sync.shadow*168*", "u_ring_sync.shadow*169*",
    "u_ring_sync.shadow*170*", "u_ring_sync.shadow*171*", "u_ring_sync.shadow*172*",
    "u_ring_sync.shadow*173*", "u_ring_sync.shadow*174*", "u_ring_sync.shadow*175*",
    "u_ring_sync.shadow*176*", "u_ring_sync.shadow*177*", "u_ring_sync.shadow*178*",
    "u_ring_sync.shadow*179*", "u_ring_sync.shadow*180*", "u_ring_sync.shadow*181*",
    "u_ring_sync.shadow*182*", "u_ring_sync.shadow*183*", "u_ring_sync.shadow*184*",
    "u_ring_sync.shadow*185*", "u_ring_sync.shadow*186*", "u_ring_sync.shadow*187*",
    "u_ring_sync.shadow*188*", "u_ring_sync.shadow*189*", "u_ring_sync.shadow*190*",
    "u_ring_sync.shadow*191*", "u_ring_sync.snapshot*160*", "u_ring_sync.snapshot*161*",
    "u_ring_sync.snapshot*162*", "u_ring_sync.snapshot*163*", "u_ring_sync.snapshot*164*",
    "u_ring_sync.snapshot*165*", "u_ring_sync.snapshot*166*", "u_ring_sync.snapshot*167*",
    "u_ring_sync.snapshot*168*", "u_ring_sync.snapshot*169*", "u_ring_sync.snapshot*170*",
    "u_ring_sync.snapshot*171*", "u_ring_sync.snapshot*172*", "u_ring_sync.snapshot*173*",
    "u_ring_sync.snapshot*174*", "u_ring_sync.snapshot*175*", "u_ring_sync.snapshot*176*",
    "u_ring_sync.snapshot*177*", "u_ring_sync.snapshot*178*", "u_ring_sync.snapshot*179*",
    "u_ring_sync.snapshot*180*", "u_ring_sync.snapshot*181*", "u_ring_sync.snapshot*182*",
    "u_ring_sync.snapshot*183*", "u_ring_sync.snapshot*184*", "u_ring_sync.snapshot*185*",
    "u_ring_sync.snapshot*186*", "u_ring_sync.snapshot*187*", "u_ring_sync.snapshot*188*",
    "u_ring_sync.snapshot*189*", "u_ring_sync.snapshot*190*", "u_ring_sync.snapshot*191*",
    "spare_*", "_46902_", "_46949_", "_46953_", "_46958_", "_46962_", "_46968_", "_46972_",
    "_46975_", "_46979_", "_46982_", "_46985_", "_46912_", "_46988_", "_46991_", "_46995_",
    "_46998_", "_46916_", "_46920_", "_46924_", "_46928_", "_46932_", "_46937_", "_46941_",
    "_46945_", "_46796_", "_46808_", "_46847_", "_46857_", "_46866_", "_46876_", "_46884_",
    "_46891_", "_46901_", "_46948_", "_46952_", "_46957_", "_46961_", "_46967_", "_46971_",
    "_46974_", "_46978_", "_46981_", "_46984_", "_46911_", "_46987_", "_46990_", "_46994_",
    "_46997_", "_46915_", "_46919_", "_46923_", "_46927_", "_46931_", "_46936_", "_46940_",
    "rebuffer3860", "_46944_", "_46795_", "_46807_", "_46846_", "_46856_", "_46865_", "_46872_",
    "_46875_", "_46883_", "_46887_", "_46890_", "_46894_", "_46903_", "_46946_", "_46947_",
    "_46951_", "_46950_", "_46956_", "_46959_", "_46960_", "_46965_", "_46969_", "_46970_",
    "_46973_", "_46977_", "_46976_", "_46980_", "_46983_", "_46910_", "_46907_", "_46986_",
    "_46989_", "_46993_", "_46992_", "_46996_", "_46913_", "_46914_", "_46918_", "_46917_",
    "_46922_", "_46921_", "_46926_", "_46925_", "_46930_", "_46929_", "_46934_", "_46933_",
    "_46939_", "_46938_", "_46900_", "_46942_", "_46943_", "_46762_", "_46765_", "_46769_",
    "_46794_", "_46806_", "_46845_", "_46855_", "_46771_", "_46853_", "_46854_", "_46864_",
    "_46862_", "_46863_", "_46871_", "_46873_", "_46874_", "_46880_", "_46881_", "_46882_",
    "_46886_", "_46888_", "_46889_", "_46804_", "_46892_", "_46893_", "_46904_", "_46905_",
    "_46906_", "_46908_", "_46909_", "_46954_", "_46955_", "_46963_", "_46964_", "_46770_",
    "_46786_", "_46791_", "_46802_", "_46803_", "_46805_", "_46815_", "_46816_", "_46817_",
    "_46852_", "rebuffer1194", "_46780_", "_46783_", "_46788_", "rebuffer3600", "rebuffer3601",
    "_46861_", "_46870_", "_46879_", "_46885_", "_46787_", "_46789_", "_46790_", "_46761_",
    "_46801_", "_46814_", "_46850_", "_46851_", "_46849_", "_46782_", "_46777_", "_46860_",
    "_46859_", "_46868_", "_46878_", "_46800_", "_46799_", "_46813_", "_46848_", "_46858_",
    "_46867_", "_46877_", "_46775_", "rebuffer708", "_46811_", "_46812_", "_46810_", "_46809_",
    "_46759_", "_46758_"
]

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
build = "python3 tests/faults/scan_flop_skipped.py"
command = "make scan_shift SCAN_NETLIST=build/final/bipred_eval.v SCAN_CHAINS=build/final/scan_chains.txt"
says = "SCAN SHIFT FAIL"
needs = ["build/final/bipred_eval.v", "build/final/scan_chains.txt"]

[[fault]]
name = "result_count_no_reset"
patch = "tests/faults/result_count_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "loop_net_detour"
build = "python3 tests/faults/net_detour.py u_cost_accumulate.live D 30"
command = "make loop_report CHECK_DEF=build/final/bipred_eval.def CHECK_SPEF=build/final/bipred_eval.spef CHECK_SDC=build/final/bipred_eval.sdc THREADS=4"
says = "FAIL: the E7 loop has a worst setup slack"
needs = ["build/final/bipred_eval.def", "build/final/bipred_eval.spef"]

[[fault]]
name = "scan_en_late"
build = "python3 tests/faults/scan_en_late.py"
command = "make scan_enable_report CHECK_DEF=build/final/bipred_eval.def CHECK_SPEF=build/final/bipred_eval.spef THREADS=4"
says = "FAIL: scan_en misses the shift period"
needs = ["build/final/bipred_eval.def", "build/final/bipred_eval.spef"]

[[fault]]
name = "port_clock_detour"
build = "python3 tests/faults/net_detour.py 'u_res_skid.out_data[0]' CLK 60"
command = "make port_skew CHECK_DEF=build/final/bipred_eval.def CHECK_SPEF=build/final/bipred_eval.spef CHECK_SDC=build/final/bipred_eval.sdc CLOCK_TREE=1 THREADS=4"
says = "port register arrivals lie more than 30.0 ps"
needs = ["build/final/bipred_eval.def", "build/final/bipred_eval.spef"]

[[fault]]
name = "die_grown"
build = "python3 tests/faults/die_grown.py"
command = "python3 scripts/check_outline.py flow/outline.json --def build/final/bipred_eval.def"
says = "FAIL: the outline differs from the one fixed at RTL freeze"
needs = ["build/final/bipred_eval.def"]

[[fault]]
name = "macro_mirrored"
build = "python3 tests/faults/macro_mirrored.py"
command = "python3 scripts/check_macros.py build/final/bipred_eval.def build/final/floorplan.json"
says = "u_orig: orientation FN, planned R0"
needs = ["build/final/bipred_eval.def", "build/final/floorplan.json"]

[[fault]]
name = "pin_wrong_edge"
build = "python3 tests/faults/pin_wrong_edge.py"
command = "python3 scripts/check_pins.py build/final/bipred_eval.def build/final/floorplan.json"
says = "res_valid: on top"
needs = ["build/final/bipred_eval.def", "build/final/floorplan.json"]

[[fault]]
name = "signal_on_m8"
build = "python3 tests/faults/signal_on_m8.py"
command = "python3 scripts/check_layers.py build/final/bipred_eval.def flow/config.mk"
says = "FAIL: signal wiring on M8"
needs = ["build/final/bipred_eval.def"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/slvt_swap.py"
command = "python3 scripts/check_vt.py build/final/bipred_eval.def"
says = "FAIL: SLVT share"
needs = ["build/final/bipred_eval.def"]

[[fault]]
name = "sync_first_stage_last"
build = "python3 tests/faults/sync_first_stage_last.py"
command = "python3 scripts/check_scan.py build/final/bipred_eval.v"
says = "ends on the synchronizer first stage"
needs = ["build/final/bipred_eval.v"]
