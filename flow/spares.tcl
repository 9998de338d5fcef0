# spare cell clusters
# One cluster stands beside the middle of the cells of each unit that has 50
# or more, and one tie cell of its own holds every input low. The gates and the
# tie cell are dont_touch, so that no repair takes or resizes them. The flop is
# left free, because a dont_touch flop stops the tree builder; it is a plain
# flop, not a scan flop, so it joins no chain and its clock stays tied low.
set block [ord::get_db_block]

# unit cells
# Logic cells and scan flops count; clock gates, taps and the flow's own
# buffers, whose names carry no unit, do not.
set unit_places {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> unit]} continue
    dict lappend unit_places $unit [$inst getLocation]
}

# clusters
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set minimum_cells 50
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spare_masters {
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L OA22x2_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set clusters {}
set spare_cells {}
foreach unit [lsort [dict keys $unit_places]] {
    set places [dict get $unit_places $unit]
    if {[llength $places] < $minimum_cells} continue
    set xs [lsort -integer [lmap place $places { lindex $place 0 }]]
    set ys [lsort -integer [lmap place $places { lindex $place 1 }]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set prefix spare_[string range $unit 2 end]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    $low setSigType SIGNAL
    [$tie findITerm L] connect $low
    set members [list $tie]
    set index 0
    foreach name $spare_masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no spare cell $name in the library"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend members $inst
        incr index
    }

    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![string match DFF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    lappend clusters [list $prefix [expr {$x / double($units)}] [expr {$y / double($units)}] [llength $members]]
    lappend spare_cells {*}$members
}
global_connect

# reports
set report [open $::env(REPORTS_DIR)/spares.txt w]
foreach cluster $clusters {
    puts $report [format "%s %.1f %.1f %d" {*}$cluster]
}
close $report
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
foreach inst $spare_cells {
    puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report
puts "spares: [llength $clusters] clusters, [llength $spare_cells] cells"
