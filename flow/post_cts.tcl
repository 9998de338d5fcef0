set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_tree_cell {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# nets of the tree under a root, each with its inversion count and whether
# it reaches a register or clock gate
proc tree_nets {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        set leaf 0
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_tree_cell $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend below [list $out [expr {$inversions + [string match *INV* [[$inst getMaster] getName]]}]]
                }
            } else {
                set leaf 1
            }
        }
        dict set found $net [list $inversions $leaf]
        lappend queue {*}$below
    }
    return $found
}

# memory clock pins
# each memory gets a buffer of its own beside its clock pin, a copy of the
# nearest true-polarity leaf buffer fed from the same net, so that it is
# clocked with the registers without loading their leaf.
set memory_clocks 0
foreach entry $::memory_clock_pins {
    lassign $entry name root_name
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok px py
    set best ""
    set best_distance 0
    dict for {net info} [tree_nets [$block findNet $root_name]] {
        lassign $info inversions leaf
        if {!$leaf || $inversions % 2} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] ok dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "$name: no leaf of $root_name to hang its clock on"
    }
    set buffer [odb::dbInst_create $block [$best getMaster] memory_clock_buffer_$memory_clocks]
    set net [odb::dbNet_create $block memory_clock_$memory_clocks]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$inst getBBox]
    set x [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? $px - 2 * $units : $px + $units}]
    $buffer setLocation [expr {int($x)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk on %s beside %s, %.1f um away" $name [$buffer getName] [$best getName] [expr {double($best_distance) / $units}]]
    incr memory_clocks
}

source $::env(FLOW_DIR)/scan_restitch.tcl
global_connect
detailed_placement

# clock spine
# nets of the tree that reach no register are the spine and its branches. They
# take double spacing, and the router keeps them on M6 and M7. The width stays
# the least, because the M6 and M7 width table allows no width between 0.032
# and 0.16 um.
create_ndr -name clock_spine -spacing {M6:M7 *2}
set spine 0
foreach port {clk ring_clk} {
    set root [[$block findBTerm $port] getNet]
    dict for {net info} [tree_nets $root] {
        lassign $info inversions leaf
        if {$leaf || $net eq $root} continue
        $net setNonDefaultRule [$block findNonDefaultRule clock_spine]
        incr spine
    }
}
puts "clock spine nets: $spine"

# constraints again, now that the tree stands, so that the port delays count
# from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# hold repair view
# Placement and global-route estimates give long data nets about twice their
# extracted delay, which hides hold misses at the macros' write data. Repair
# takes data nets at 0.45 early (specification, "Timing budget"). The derate
# reaches the later stages through the saved constraints.
set_timing_derate -early -data -net_delay 0.45
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
