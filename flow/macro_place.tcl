# the generated plan names each macro by its wrapper instance; the full path
# depends on the hierarchy, so the instance is found by master and name suffix.
proc place_by_name {name master x y orient} {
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
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

source $::env(FLOORPLAN_DIR)/macros.tcl
