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

# clock arrival at the fast corner, midway between early and late
proc fast_arrival {iterm} {
    set terminal [[$iterm getMTerm] getName]
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == $terminal"]
    with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
    if {![regexp {\((\w+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [[$iterm getInst] getName]/$terminal: $text"
    }
    expr {($early + $late) / 2.0}
}

# mean arrival at the registers of clk, gated ones included, taken at the
# output of the cell that drives each register net and weighted by its
# registers
proc register_mean {} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    set nets [list [$block findNet clk]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDFH|DFF)} $master]} {
                incr registers
                continue
            } elseif {[is_tree_cell $inst]} {
                set out [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set out [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$out ne "NULL"} {
                lappend nets $out
            }
        }
        if {$registers} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                error "[$net getName] drives [expr {$registers}] registers but has no driver"
            }
            set sum [expr {$sum + $registers * [fast_arrival $driver]}]
            incr count $registers
        }
    }
    if {!$count} {
        error "no register found on clk"
    }
    expr {$sum / $count}
}

# true-polarity nets of the clk tree with their arrival at the fast corner
proc tree_arrivals {root_name} {
    set block [ord::get_db_block]
    set found {}
    dict for {net info} [tree_nets [$block findNet $root_name]] {
        lassign $info inversions leaf
        if {$inversions % 2} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        dict set found $net [fast_arrival $driver]
    }
    return $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory clock gates
# Each memory's gate stands beside the memory's clock pin, sized up to drive
# it. The gates of the memories whose clock pins stand in one row share a
# branch of their own (in the 3:1 outline the two macros of a column have
# theirs in different rows): a buffer
# at the driver of the tree net that brings the row's clock nearest
# MEMORY_CLOCK_LEAD ps ahead of the registers' mean arrival at the fast
# corner, so that the long wire to the row loads that buffer and not the
# register tree. This stage's estimate prices that wire high, so the routed
# lead comes out larger than the estimate's. The memory inputs need 50 ps of hold, so the lead meets it by
# clock timing instead of by hold buffers, and setup into the memories has far
# more slack than the lead takes (specification, "Timing budget").
set lead $::env(MEMORY_CLOCK_LEAD)
set mean [register_mean]
set arrivals [tree_arrivals clk]
set target [expr {$mean - $lead}]
puts [format "register mean arrival at fast: %.1f ps, %d tree nets" $mean [dict size $arrivals]]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set rows {}
foreach entry $::memory_clock_gates {
    lassign $entry gate_name root_name memory_name
    set gate [$block findInst $gate_name]
    set memory [$block findInst $memory_name]
    lassign [[$memory findITerm clk] getAvgXY] ok px py
    set box [$memory getBBox]
    set x [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? $px - 3 * $units : $px + $units}]
    $gate swapMaster $gate_master
    $gate setLocation [expr {int($x)}] [expr {int($py)}]
    $gate setPlacementStatus PLACED
    dict lappend rows $py [list $gate $memory]

    # its scan enable from the nearest leaf of the scan_en tree
    set enable [$gate findITerm SE]
    set leaf ""
    foreach inst [$block getInsts] {
        if {![string match scan_enable_leaf_* [$inst getName]]} continue
        lassign [$inst getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $py)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $inst
            set leaf_distance $distance
        }
    }
    if {$leaf eq ""} {
        error "no scan_en leaf buffer for $gate_name"
    }
    $enable disconnect
    $enable connect [[$leaf findITerm Y] getNet]
}

proc row_mean {members} {
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [fast_arrival [[lindex $member 1] findITerm clk]]}]
    }
    expr {$sum / [llength $members]}
}

set row 0
dict for {y members} $rows {
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$row]
    set net [odb::dbNet_create $block memory_clock_$row]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach member $members {
        [[lindex $member 0] findITerm CLK] connect $net
    }
    $buffer setPlacementStatus PLACED

    # the twelve nets whose arrival lies nearest 50 ps ahead of the
    # target, each timed with the buffer at its driver
    set ranked {}
    dict for {candidate arrival} $arrivals {
        lappend ranked [list $candidate [expr {abs($arrival - ($target - 50))}]]
    }
    set best ""
    set best_error Inf
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 11] {
        set candidate [lindex $candidate 0]
        lassign [[net_driver $candidate] getAvgXY] ok dx dy
        $buffer setLocation [expr {int($dx)}] [expr {int($dy)}]
        [$buffer findITerm A] connect $candidate
        estimate_parasitics -placement
        set error [expr {abs([row_mean $members] - $target)}]
        if {$error < $best_error} {
            set best $candidate
            set best_error $error
        }
        [$buffer findITerm A] disconnect
    }
    lassign [[net_driver $best] getAvgXY] ok dx dy
    $buffer setLocation [expr {int($dx)}] [expr {int($dy)}]
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    foreach member $members {
        set memory [lindex $member 1]
        set clock [fast_arrival [$memory findITerm clk]]
        puts [format "memory clock %s from %s: %.1f ps, %.1f ps ahead of the register mean" \
            [$memory getName] [$best getName] $clock [expr {$mean - $clock}]]
    }
    incr row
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

# The kit's delay cells, which the platform bars as weak cells, serve the
# hold repair: one of them gives a port or memory input the delay of three to
# four of the smallest buffers. The repair's own pruning of its buffer list
# would leave them out.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set_opt_config -disable_buffer_pruning 1
# Hold repair pads only the ends that miss the margin (HOLD_REPAIR_ARGS,
# flow/route.tcl).
estimate_parasitics -placement
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement

# Hold once more, after the cells have been placed again. No power recovery
# runs here: with the worst slack under its margin it changed no cell, yet
# after it the global-route repair left 6,525 SLVT cells instead of 3,947
# (runs/hold_repair.rst, trials hold_2 and hold_3).
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
