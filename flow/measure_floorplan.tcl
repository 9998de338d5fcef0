# cell, tap and macro area of a floorplan, after the scan swap and taps
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cells 0.0
set taps 0.0
set macros 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set taps [expr {$taps + $area}]
    } else {
        set cells [expr {$cells + $area}]
        if {[string match SDFH* [$master getName]]} { incr flops }
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set report [open $::env(MEASURED_JSON) w]
puts $report [format {{"cell_area_um2": %.3f, "tap_area_um2": %.3f, "macro_area_um2": %.3f, "core_area_um2": %.3f, "scan_flops": %d, "utilization": %.4f, "core_um": [%.3f, %.3f, %.3f, %.3f], "die_um": [%.3f, %.3f, %.3f, %.3f]}} \
    $cells $taps $macros $core_area $flops [expr {($cells + $taps + $macros) / $core_area}] \
    [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}] \
    [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
close $report
