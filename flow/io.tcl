# signal pins from the outline's pin table
# place_pin fixes each pin, so the flow's pin placement leaves them where the
# table puts them. flow/floorplan.py writes the table for the outline.
set block [ord::get_db_block]
set table [open $::env(FLOORPLAN_DIR)/pin_table.txt]
set placed {}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set placed $name 1
}
close $table

# no signal port left out
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] is not in the pin table"
    }
}
puts "pins: [dict size $placed] placed from the pin table"
