# hold slack of every endpoint of a saved stage at the fast corner, as the flow's
# repair sees it: propagated clocks, the flow's wire settings, and parasitics
# from placement or from a global route (HOLD_PARASITICS)
# the slow libraries are read too, because a saved stage SDC names them
read_db $::env(STAGE_DB)
define_corners slow fast
foreach lib $::env(HOLD_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(HOLD_LIBS) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(HOLD_PARASITICS) eq "global_route"} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M6-M7
    global_route
    estimate_parasitics -global_routing
} elseif {$::env(HOLD_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    error "HOLD_PARASITICS is placement or global_route, not '$::env(HOLD_PARASITICS)'"
}

set out [open $::env(HOLD_TSV) w]
set count 0
set worst ""
foreach end [sta::find_timing_paths -path_delay min -corner [sta::find_corner fast] -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [format "%s\t%.6f\t%s" [get_full_name [$end pin]] [expr {[$end slack] * 1e9}] \
        [get_full_name [get_property $end startpoint]]]
    incr count
    if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack] }
}
close $out
if {!$count} {
    error "no hold endpoint found"
}
puts [format "hold endpoints written: %d, worst %.1f ps" $count [expr {$worst * 1e12}]]
