# gatesyn script: RTL to a flat LVT netlist at the SS corner
# reads its inputs from the environment that tools.mk exports.

set thread_count $::env(SYNTH_THREADS)
set_thread_count $thread_count

# libraries, standard cells first so that their units hold
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources, memories stay black boxes by their Liberty cells
read_rtl -top $::env(DESIGN_TOP) -ignore_assertions -unit_per_file {*}$::env(SYNTH_RTL)

# registers keep their names and stay even where constant or equal, so that the
# sign-off RTL comparison pairs every one of them, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -effort high -stages $::env(SYNTH_STAGES)

write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.txt
report_design_area > $::env(SYNTH_REPORTS)/area.txt
report_results > $::env(SYNTH_REPORTS)/results.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
