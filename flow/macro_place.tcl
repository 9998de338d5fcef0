# the generated plan names each macro by its wrapper instance; the full path
# depends on the hierarchy, so the instance is found by master and name suffix.
proc macro_by_name {name master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])${name}\[./\]\[^./\]+$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name of $master: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc place_by_name {name master x y orient} {
    set inst [macro_by_name $name $master]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

source $::env(FLOORPLAN_DIR)/macros.tcl

# ring band
# the units' registers and clock gates are kept west of u_win_l0_even, beside
# the ring pins; their gates have lost the units' names and are not held. The
# legalizer keeps every other cell out of a region whatever its type, so the
# region is marked exclusive (a fence in DEF) to say what it does.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_box [[macro_by_name u_win_l0_even fakeram_256x128] getBBox]
set region [odb::dbRegion_create $block ring_band]
set band [odb::dbBox_create $region [$core xMin] [$core yMin] [$macro_box xMin] [$core yMax]]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region ring_band]

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first u_ring_node. $name] == 0 || [string first u_ring_sync. $name] == 0} {
        $group addInst $inst
    }
}
if {![llength [$group getInsts]]} {
    error "no instance of u_ring_node or u_ring_sync for the ring band"
}
set units [expr {double([$block getDbUnitsPerMicron])}]
puts [format "ring band: %d instances in x %.3f to %.3f um, y %.3f to %.3f um" [llength [$group getInsts]] \
    [expr {[$band xMin] / $units}] [expr {[$band xMax] / $units}] [expr {[$band yMin] / $units}] [expr {[$band yMax] / $units}]]
