# timing repair after placement, run in the flow's environment in place of
# its own post-placement repair step
utl::set_metrics_stage "place_repair_timing__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc

# this step has no dont-use list of its own, and would otherwise pick the
# barred small cells and the RVT flops
set_dont_use $::env(DONT_USE_CELLS)

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Setup only. With ideal clocks this step cannot see the skew between leaves,
# and hold buffers added here would stay on paths that the tree leaves with
# far more hold slack than the margin, so hold is repaired once the tree stands.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement

estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
