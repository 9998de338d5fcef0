# routing of the touched nets alone, in a scratch session from the DEF:
# every other net becomes special with its wires as special shapes, so the
# router keeps them as they are and routes around them
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_OPEN_DEF)
set block [ord::get_db_block]

set touched {}
set handle [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $handle]] "\n"] { dict set touched $name 1 }
close $handle

# held nets
set held 0
set shapes 0
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $iterator $wire
        while {[odb::dbWireShapeItr_next $iterator $shape]} {
            if {[odb::dbShape_isVia $shape]} {
                lassign [odb::dbShape_getViaXY $shape] x y
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [odb::dbShape_getBox $shape]
                odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special, $shapes shapes"

# route of the touched nets below M5
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

set routed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "eco: $routed of [dict size $touched] touched nets carry wires"
write_def $::env(ECO_ROUTED_DEF)
