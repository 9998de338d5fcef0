# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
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

# functional mode holds the scan enable low. The layout flow leaves it free, so that
# shift paths also get hold repair there.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Left free, scan_en would be held to the core period at every scan enable
    # and clock gate. It switches only in shift at 5 ns, where the shift
    # mode's constraints time it, so the layout leaves its setup out and keeps
    # its hold.
    set_false_path -setup -from [get_ports scan_en]
}

# loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# north links
set north_in [get_ports {win_valid win_addr[*] win_data[*] cand_valid cand_data[*] orig_valid orig_data[*]}]
set north_out [get_ports {win_ready cand_ready orig_ready}]
set_input_delay {*}$core -max 400 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 400 $north_out
set_output_delay {*}$core -min 0 $north_out

# south link
set south_in [get_ports res_ready]
set south_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max 450 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 450 $south_out
set_output_delay {*}$core -min 0 $south_out

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# scan, chains 0 to 14 on clk and chain 15 on ring_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# resets
# both resets are asserted asynchronously and enter through their own two-flop
# synchronizer, so only a bound on the wire to the first stage applies and hold
# is cut. The input delays only give the bound a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings
# clk and ring_clk are asynchronous, and every path between them passes a ring_sync
# synchronizer or its held data. The bound keeps the held data within one core period
# of its toggle, and hold is cut.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
