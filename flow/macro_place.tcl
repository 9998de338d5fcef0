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
# the ring pins. Their gates have lost the units' names, so a gate joins when
# every load of its outputs is already in the band. The legalizer keeps every
# other cell out of a region whatever its type, so the region is marked
# exclusive (a fence in DEF) to say what it does.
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
set named [llength [$group getInsts]]

# gates that feed the band alone
proc feeds_band_alone {inst group} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} { return 0 }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            if {[[$load getInst] getGroup] ne $group} { return 0 }
            incr loads
        }
    }
    expr {$loads > 0}
}
set added 1
while {$added} {
    set added 0
    foreach member [$group getInsts] {
        foreach iterm [$member getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {[feeds_band_alone $inst $group]} {
                    $group addInst $inst
                    incr added
                }
            }
        }
    }
}
puts "ring band: [llength [$group getInsts]] instances, [expr {[llength [$group getInsts]] - $named}] gates by their loads"
set units [expr {double([$block getDbUnitsPerMicron])}]
puts [format "ring band: %d instances in x %.3f to %.3f um, y %.3f to %.3f um" [llength [$group getInsts]] \
    [expr {[$band xMin] / $units}] [expr {[$band xMax] / $units}] [expr {[$band yMin] / $units}] [expr {[$band yMax] / $units}]]
