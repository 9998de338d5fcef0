kind = "block"
kit = "asap7"
# ceiling for the size check: twice the estimate of about 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# a 256x256 prediction macro at the 256x128 macro's power scaled by width
# (estimate)
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 3.0, fakeram7_256x256 = 8.0 }

# clocks by mode
# the 1.2 GHz grade of release 2.0
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# north links
[[timing.port]]
name = ["win_*", "cand_*", "orig_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# south link
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# register ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# sustained workload
[[goal]]
figure = "bench_cycles_per_cu"
max = 1800

# release 2.0's outline, fixed at RTL freeze: core 404.30 x 92.34 um,
# die 408.62 x 96.66 um
[[goal]]
figure = "die_area_um2"
max = 39500
