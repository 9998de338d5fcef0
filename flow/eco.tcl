# functional ECO on a routed layout, run in the flow's environment
# (FLOW_VARIANT eco); ECO_PATCH holds the cones of flow/eco_cones.py
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(FLOW_DIR)/scan_procs.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc write_step {name} {
    orfs_write_db $::env(RESULTS_DIR)/$name.odb
    puts "eco: wrote $name.odb"
}

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    expr {![regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# start cells with their places
set start {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start] start cells, fill aside"

global_route -start_incremental
set touched {}

# taps of the old cones
# A copied cone reads each register or port where the old cone of the same
# register read it: behind the port buffer or a repair buffer of the start,
# never on a net that those buffers were put in to relieve.
proc buffered_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return [list register [$driver getName]] }
        if {![regexp {^(BUF|HB)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set taps {}
set queue {}
foreach entry $::eco_registers {
    lassign $entry name state
    if {$state eq "changed"} { lappend queue [[[$block findInst $name] findITerm D] getNet] }
}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set source [buffered_source $net]
    if {$source ne ""} {
        if {![dict exists $taps $source]} { dict set taps $source $net }
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}
puts "eco: [dict size $taps] taps on the old cones"

# patch
# Nets are named by what drives them in the layout: a register's output, a
# port, a pin of a start cell, or a net that the patch creates.
proc patch_net {reference} {
    global block touched
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                $net setSigType SIGNAL
            }
        }
        register {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "no register $name in the layout" }
            if {[dict exists $::taps [list register $name]]} {
                set net [dict get $::taps [list register $name]]
            } else {
                set net [[$inst findITerm QN] getNet]
            }
        }
        port {
            if {[dict exists $::taps [list port $name]]} {
                set net [dict get $::taps [list port $name]]
            } else {
                set net [[$block findBTerm $name] getNet]
                set loads [$net getITerms]
                if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
                }
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "no cell $name in the layout" }
            set net [[$inst findITerm $pin] getNet]
        }
        default { error "unknown net reference $reference" }
    }
    if {$net eq "NULL"} { error "net reference $reference finds no net" }
    dict set touched [$net getName] 1
    return $net
}

proc scan_master {master} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        error "no scan twin for $master"
    }
    return SDFHx${drive}_ASAP7_75t_${flavour}
}

set new_registers {}
set old_inputs {}
foreach entry $::eco_registers {
    lassign $entry name state master input output clock
    if {$state eq "new"} {
        set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] $name]
        [$inst findITerm QN] connect [patch_net $output]
        dict set new_registers $name $clock
    } else {
        set inst [$block findInst $name]
        set pin [$inst findITerm D]
        lappend old_inputs [$pin getNet]
        $pin disconnect
    }
    [$inst findITerm D] connect [patch_net $input]
}
set new_cells {}
foreach entry $::eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name ($master)" }
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_cells $inst
}
puts "eco: [dict size $new_registers] new registers, [llength $old_inputs] registers take a new input, [llength $new_cells] cells copied"

# dead gates
# The old inputs of the changed registers are followed back, and each gate
# that no longer has a load is deleted, until only live gates remain.
set swept {}
set queue [lmap net $old_inputs { $net getName }]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded} continue
    if {$driver ne "" && ![is_logic $driver]} continue
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend swept [list [$driver getName] [[$driver getMaster] getName]]
        dict unset start [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
set report [open $reports/eco_swept.txt w]
foreach item $swept { puts $report [join $item " "] }
close $report
puts "eco: [llength $swept] dead gates swept"

# spare cells
# A cluster beside the middle of the named cells of each unit that has 50 or
# more, inputs tied low by one tie cell of its own. The gates are dont_touch,
# the flop is left free.
set spare_mix {
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L OA22x2_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set unit_cells {}
foreach inst [$block getInsts] {
    if {![is_logic $inst] && ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    dict lappend unit_cells $unit [list $x $y]
}
set spare_cells {}
set spare_clusters {}
dict for {unit places} $unit_cells {
    if {[llength $places] < 50} continue
    set xs [lsort -integer [lmap place $places { lindex $place 0 }]]
    set ys [lsort -integer [lmap place $places { lindex $place 1 }]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set prefix spare_[string range $unit 2 end]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    set index 0
    foreach master $spare_mix {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "no spare cell $master in the library" }
        set inst [odb::dbInst_create $block $cell ${prefix}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend members $inst
        incr index
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![string match DFF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    lappend spare_cells {*}$members
    lappend spare_clusters [list $prefix [expr {$x / double($units)}] [expr {$y / double($units)}] [llength $members]]
    dict set touched [$low getName] 1
}
puts "eco: [llength $spare_clusters] spare clusters, [llength $spare_cells] cells"
set report [open $reports/eco_spares.txt w]
foreach cluster $spare_clusters {
    puts $report [format "%s %.1f %.1f %d" {*}$cluster]
}
close $report
write_step eco_1_patch

# first places
# A new register starts beside the start registers of its own array, or else
# of its own unit, so that it stays on its unit's clock leaves. Each new gate
# starts at the mean place of the cells that it shares nets with, the
# registers held, until the places settle.
proc register_stem {name} {
    regsub {(\\?\[\d+\\?\])*\$.*$} $name {} stem
    return $stem
}
set stems {}
set units_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_registers [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend stems [register_stem [$inst getName]] [list $x $y]
    if {[regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> unit]} { dict lappend units_of $unit [list $x $y] }
}
proc mean_place {places} {
    set sx 0
    set sy 0
    foreach place $places {
        incr sx [lindex $place 0]
        incr sy [lindex $place 1]
    }
    list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]
}
set placed {}
foreach name [dict keys $new_registers] {
    set inst [$block findInst $name]
    set stem [register_stem $name]
    if {[dict exists $stems $stem]} {
        lassign [mean_place [dict get $stems $stem]] x y
    } elseif {[regexp {^(u_[a-z_0-9]+)\.} $name -> unit] && [dict exists $units_of $unit]} {
        lassign [mean_place [dict get $units_of $unit]] x y
    } else {
        error "no start register beside which $name could stand"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
}
set new_insts $new_cells
foreach inst $new_insts { dict set placed [$inst getName] 0 }
for {set round 0} {$round < 40} {incr round} {
    set moved 0
    foreach inst $new_insts {
        set sx 0
        set sy 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set others [$net getITerms]
            if {[llength $others] > 40} continue
            foreach other $others {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                set name [$cell getName]
                if {[dict exists $placed $name] && ![dict get $placed $name]} continue
                lassign [$cell getLocation] x y
                incr sx $x
                incr sy $y
                incr count
            }
        }
        if {$count == 0} continue
        set x [expr {$sx / $count}]
        set y [expr {$sy / $count}]
        lassign [$inst getLocation] ox oy
        if {![dict get $placed [$inst getName]] || abs($x - $ox) + abs($y - $oy) > $units / 10} {
            incr moved
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {$moved == 0} break
}
foreach inst $new_insts {
    if {![dict get $placed [$inst getName]]} { error "[$inst getName] shares no net with a placed cell" }
}
set new_insts $new_cells
foreach name [dict keys $new_registers] { lappend new_insts [$block findInst $name] }

# legal places
# Fill is taken out, every start cell is locked, and detailed placement moves
# only the new cells. The fill that no new cell covers comes back after routing.
set fill {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
dict for {name place} $start {
    set inst [$block findInst $name]
    if {[lindex $place 3] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name place} $start {
    set inst [$block findInst $name]
    lassign $place x y orient status
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
        error "start cell $name moved from $x $y to $nx $ny"
    }
    $inst setPlacementStatus $status
}
write_step eco_2_place

# clock leaves
# Each new register hangs on the nearest leaf of its own branch: the clock
# port's tree outside every gate, or the tree behind its clock gate. A leaf
# takes new registers up to a quarter of the registers that it drives, so
# that its slew and delay move little.
proc branch_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master] && [$net getSigType] eq "CLOCK"} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDFH|DFF)} $master]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc leaf_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set leaf_load {}
dict for {name clock} $new_registers {
    set inst [$block findInst $name]
    lassign $clock kind source
    if {$kind eq "port"} {
        set root [[$block findBTerm $source] getNet]
    } else {
        set gate [$block findInst $source]
        if {$gate eq "NULL"} { error "no clock gate $source for $name" }
        set root [[$gate findITerm GCLK] getNet]
    }
    if {![info exists leaves($root)]} { set leaves($root) [branch_leaves $root] }
    lassign [$inst getLocation] x y
    set ranked {}
    foreach leaf $leaves($root) {
        set driver [leaf_place $leaf]
        if {$driver eq ""} continue
        lassign [$driver getLocation] lx ly
        lappend ranked [list [expr {abs($lx - $x) + abs($ly - $y)}] $leaf]
    }
    set chosen ""
    foreach item [lsort -integer -index 0 $ranked] {
        set leaf [lindex $item 1]
        set sinks 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
        }
        set room [expr {max(2, $sinks / 4)}]
        if {[dict exists $leaf_load [$leaf getName]] && [dict get $leaf_load [$leaf getName]] >= $room} continue
        set chosen $leaf
        break
    }
    if {$chosen eq ""} { error "no clock leaf with room for $name" }
    [$inst findITerm CLK] connect $chosen
    dict incr leaf_load [$chosen getName]
    dict set touched [$chosen getName] 1
}
puts "eco: new registers on [dict size $leaf_load] clock leaves"

# scan enable from the nearest leaf of the scan_en tree
set enable_leaves {}
foreach inst [$block getInsts] {
    if {[string match scan_enable_leaf_* [$inst getName]]} {
        lappend enable_leaves [list {*}[$inst getLocation] [[$inst findITerm Y] getNet]]
    }
}
dict for {name clock} $new_registers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $enable_leaves {
        lassign $leaf lx ly net
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm SE] connect $best
    dict set touched [$best getName] 1
}

# scan chains
# The new registers of clk fill the shortest chains first, so that the chains
# stay within one flop of each other, and those of ring_clk join chain 15.
# Each goes in after the chain's flop nearest to it, never after the last
# flop, which keeps its path to the scan output.
proc read_chains {path} {
    set chains {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
            dict set chains $chain [list $clock {}]
        } elseif {[regexp {^\s+(\S+)} $line -> name]} {
            dict set chains $chain [list $clock [list {*}[lindex [dict get $chains $chain] 1] $name]]
        }
    }
    close $file
    return $chains
}
set chains [read_chains $::env(ECO_CHAINS)]

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set quota {}
set lengths {}
dict for {chain item} $chains { dict set lengths $chain [llength [lindex $item 1]] }
set by_clock {}
dict for {name clock} $new_registers {
    set source [clock_source [[[$block findInst $name] findITerm CLK] getNet]]
    dict lappend by_clock $source $name
}
dict for {source names} $by_clock {
    set candidates [dict keys [dict filter $chains script {chain item} { expr {[lindex $item 0] eq $source} }]]
    if {![llength $candidates]} { error "no chain on $source" }
    foreach name $names {
        set shortest ""
        foreach chain $candidates {
            set length [expr {[dict get $lengths $chain] + ([dict exists $quota $chain] ? [dict get $quota $chain] : 0)}]
            if {$shortest eq "" || $length < $shortest_length} {
                set shortest $chain
                set shortest_length $length
            }
        }
        dict incr quota $shortest
    }
    # flops to chains, nearest pairs first
    set pairs {}
    foreach name $names {
        set inst [$block findInst $name]
        foreach chain $candidates {
            if {![dict exists $quota $chain]} continue
            set best ""
            set members [lindex [dict get $chains $chain] 1]
            for {set i 0} {$i < [llength $members] - 1} {incr i} {
                set d [distance $inst [$block findInst [lindex $members $i]]]
                if {$best eq "" || $d < $best} {
                    set best $d
                    set after [lindex $members $i]
                }
            }
            lappend pairs [list $best $name $chain $after]
        }
    }
    set assigned {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair d name chain after
        if {[dict exists $assigned $name] || [dict get $quota $chain] == 0} continue
        dict set assigned $name 1
        dict incr quota $chain -1
        dict lappend insert_after($chain) $after [list $d $name]
    }
}

set stitched 0
set report [open $reports/scan_chains_eco.txt w]
dict for {chain item} $chains {
    lassign $item clock members
    if {[info exists insert_after($chain)]} {
        set order {}
        foreach member $members {
            lappend order $member
            if {![dict exists $insert_after($chain) $member]} continue
            set previous $member
            set successor [lindex $members [expr {[lsearch -exact $members $member] + 1}]]
            set link [[[$block findInst $successor] findITerm SI] getNet]
            [[$block findInst $successor] findITerm SI] disconnect
            foreach item [lsort -integer -index 0 [dict get $insert_after($chain) $member]] {
                set name [lindex $item 1]
                set inst [$block findInst $name]
                [$inst findITerm SI] connect $link
                dict set touched [$link getName] 1
                set link [[$inst findITerm QN] getNet]
                lappend order $name
                incr stitched
            }
            [[$block findInst $successor] findITerm SI] connect $link
            dict set touched [$link getName] 1
        }
        set members $order
    }
    puts $report "chain $chain $clock [llength $members]"
    foreach member $members { puts $report "  $member" }
}
close $report
if {$stitched != [dict size $new_registers]} {
    error "stitched $stitched of [dict size $new_registers] new registers"
}
puts "eco: $stitched new registers stitched into the chains"
write_step eco_3_connect

# routes of the touched nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again"
write_step eco_4_grt

# timing on the changed paths
# Start cells are dont_touch, and so are the start nets that the patch left
# alone, but for the inputs of registers on a clock leaf that took new
# registers. Repair then works on the changed paths only, and leaves the clock
# tree as it is.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set open_nets $touched
foreach name [dict keys $leaf_load] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {D SI} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { dict set open_nets [[$input getNet] getName] 1 }
        }
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $open_nets [$net getName]]} continue
    $net setDoNotTouch 1
    incr held_nets
}
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setDoNotTouch 1
    if {[lindex $place 3] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}
puts "eco: repair may change [dict size $open_nets] nets, [expr {$held_nets}] held"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -skip_cell_moves \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
detailed_placement
set moved {}
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x y orient status
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} { lappend moved "$name [[$inst getMaster] getName] $status $x,$y to $nx,$ny" }
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
}
if {[llength $moved]} { error "[llength $moved] start cells moved in repair: [join [lrange $moved 0 9] {; }]" }
foreach net [$block getNets] { $net setDoNotTouch 0 }
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_step eco_5_repair

# detailed route, fill and supplies
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set covered {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || [is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach item $fill {
    lassign $item name master x y orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set clash 0
    if {[dict exists $covered [$box yMin]]} {
        foreach span [dict get $covered [$box yMin]] {
            lassign $span low high
            if {$low < [$box xMax] && $high > [$box xMin]} { set clash 1 }
        }
    }
    if {$clash} {
        odb::dbInst_destroy $inst
        lappend dropped $name
        continue
    }
    $inst setPlacementStatus $status
    incr restored
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
set report [open $reports/eco_fill_removed.txt w]
foreach name $dropped { puts $report $name }
close $report
puts "eco: $restored fill cells kept, [llength $dropped] removed where new cells stand"
check_placement

# new cells by kind
set kinds {}
set area {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || [is_fill $inst]} continue
    set name [$inst getName]
    if {[dict exists $new_registers $name]} {
        set kind "new registers"
    } elseif {[string match eco_* $name]} {
        set kind "copied cone cells"
    } elseif {[string match spare_* $name]} {
        set kind "spare cells"
    } else {
        set kind "repair cells"
    }
    set master [$inst getMaster]
    dict incr kinds $kind
    dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0) + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set report [open $reports/eco_cells.txt w]
dict for {kind count} $kinds {
    puts $report [format "%-18s %5d %8.2f um2" $kind $count [dict get $area $kind]]
}
puts $report [format "%-18s %5d" "swept gates" [llength $swept]]
close $report
dict for {kind count} $kinds { puts "eco: $count $kind" }
orfs_write_db $results/5_route.odb
write_sdc $results/5_route.sdc
