# worst setup path of each endpoint of a saved placement stage, at the slow
# corner with the functional constraints as sign-off reads them (scan_en
# held low), ideal clocks and parasitics estimated from placement
read_db $::env(STAGE_DB)
foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
}
foreach sdc $::env(TRIAL_SDC) {
    read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(TRIAL_DIR)
report_worst_slack -max > $out/summary.txt
report_tns >> $out/summary.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(TRIAL_SLACK_MAX) \
    -fields {slew cap fanout} -format full_clock_expanded -digits 1 > $out/setup.rpt
