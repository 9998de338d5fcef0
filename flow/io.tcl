# pin regions by interface edge
proc pins_on_edge {edge prefixes low high} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port starts with $prefixes"
    }
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}

source $::env(FLOORPLAN_DIR)/pins.tcl
