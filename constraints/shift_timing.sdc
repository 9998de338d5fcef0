# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so their own delays carry 10% either
# way: every fakeram master that is loaded (fakeram_256x128 and
# fakeram7_64x256, and fakeram7_256x256 in the variant with two 256x256
# prediction macros)
set memory_lib_cells [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 $memory_lib_cells
set_timing_derate -cell_delay -late 1.10 $memory_lib_cells

# loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk ports, 40% of the shift period
set core_in [get_ports {win_valid win_addr[*] win_data[*] cand_valid cand_data[*] orig_valid orig_data[*] res_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {win_ready cand_ready orig_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring_clk ports, 40% of the shift period
set ring_in [get_ports {ring_in[*] scan_in[15]}]
set ring_out [get_ports {ring_out[*] scan_out[15]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# resets
# both resets are asserted asynchronously and enter through their own two-flop
# synchronizer, so only a bound on the wire to the first stage applies and hold
# is cut. The input delays only give the bound a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings
# the registers of the two clocks stay asynchronous in shift mode. Chains never
# cross between them, and the functional crossings through ring_sync keep their
# bound with hold cut. scan_en is left free here and counts from clk, so its
# paths to the ring_clk registers are timed at the shift period, hold included.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
