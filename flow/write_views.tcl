# DEF, netlist and timing of a saved stage
read_db $::env(STAGE_DB)
write_def $::env(VIEW_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(VIEW_DIR)/$::env(DESIGN_NAME).v

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(VIEW_DIR)/timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
