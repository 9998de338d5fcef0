# scan_en buffer tree
# leaf buffers drive the scan enables of one 6 um tile each, one buffer per
# 60 um slice drives the leaves, and the port drives the slices. Buffers that
# global placement put on the enable are taken out first, and clock gates stay
# where they are.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set tile [expr {6 * $units}]
set slice [expr {60 * $units}]
set leaf_limit 32
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set slice_master [$db findMaster BUFx12f_ASAP7_75t_L]

proc driving_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# root: the port net, or the output of the port's own buffer
set root [[$block findBTerm scan_en] getNet]
set loads [$root getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[lindex $loads 0] getInst] findITerm Y]
    set root [$root getNet]
}

# scan enables by tile, and the buffers now between them and the root
set tiles {}
set old {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    set inversions 0
    while {$net ne $root} {
        set driver [driving_inst $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            set what [expr {$driver eq "" ? "no cell" : [[$driver getMaster] getName]}]
            error "[$inst getName]/SE comes from $what on [$net getName], not from scan_en"
        }
        dict set old $driver 1
        incr inversions [string match *INV* [[$driver getMaster] getName]]
        set net [[$driver findITerm A] getNet]
    }
    if {$inversions % 2} {
        error "[$inst getName]/SE takes scan_en inverted"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
    $iterm disconnect
}

# old buffers left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach buffer [dict keys $old] {
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
        dict unset old $buffer
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set again 1
    }
}

proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc middle {points} {
    set sx 0
    set sy 0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# leaves, grouped by slice
set groups {}
foreach key [lsort [dict keys $tiles]] {
    set sinks [dict get $tiles $key]
    for {set start 0} {$start < [llength $sinks]} {incr start $leaf_limit} {
        set group [lrange $sinks $start [expr {$start + $leaf_limit - 1}]]
        lassign [middle $group] x y
        dict lappend groups [expr {int($x) / $slice}] [list $group $x $y]
    }
}

set slices 0
set leaves 0
foreach key [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $key]
    lassign [middle [lmap m $members { list {} [lindex $m 1] [lindex $m 2] }]] x y
    set slice_net [add_buffer $slice_master "scan_enable_slice_$slices" $root $x $y]
    incr slices
    foreach member $members {
        lassign $member group lx ly
        set leaf_net [add_buffer $leaf_master "scan_enable_leaf_$leaves" $slice_net $lx $ly]
        incr leaves
        foreach sink $group {
            [lindex $sink 0] connect $leaf_net
        }
    }
}
global_connect
puts "scan enable tree: $removed buffers removed, $slices slice buffers, $leaves leaf buffers"
