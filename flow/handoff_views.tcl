# timing view of the routed block at one corner, and its abstract
read_db $::env(STAGE_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set corner [string tolower $::env(VIEW_CORNER)]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
