# scan chain stitching by location
# chains 0 to 14 take the clk flops in 15 slices along the long axis, chain 15
# the ring_clk flops. Each slice is walked in strips that alternate direction.
set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set strip_height 4.32

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

# clock port behind buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the flop or port that a data net comes from, behind buffers and inverters
proc data_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $inst
        }
    }
    return ""
}

set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk ring_clk}} {
        error "[$inst getName] is clocked from '$clock'"
    }
    dict set domain $inst $clock
    lappend flops $inst
}

# A synchronizer's first stage takes a reset port or a flop of the other clock.
# its output must only reach the second stage, so no chain may end on it.
set first_stage {}
foreach inst $flops {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source in {rst_n ring_rst_n}} {
        dict set first_stage $inst 1
    } elseif {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
        dict set first_stage $inst 1
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts strip} {
    set rows {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend rows [expr {$y / $strip}] [list $x $inst]
    }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$east} { set sorted [lreverse $sorted] }
        foreach item $sorted { lappend order [lindex $item 1] }
        set east [expr {!$east}]
    }
    return $order
}

proc end_clear {chain first_stage} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0 && [dict exists $first_stage [lindex $chain $i]]} {incr i -1} {}
    if {$i != $last} {
        set moved [lindex $chain $i]
        set chain [lreplace $chain $i $i]
        lappend chain $moved
    }
    return $chain
}

set strip [expr {int($strip_height * [$block getDbUnitsPerMicron])}]
set core_flops {}
set ring_flops {}
foreach inst $flops {
    lassign [centre $inst] x y
    if {[dict get $domain $inst] eq "clk"} {
        lappend core_flops [list $x $inst]
    } else {
        lappend ring_flops $inst
    }
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] { lindex $item 1 }]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set low [expr {$chain * $count / $core_chains}]
    set high [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [end_clear [serpentine [lrange $core_flops $low $high] $strip] $first_stage]
}
lappend chains [end_clear [serpentine $ring_flops $strip] $first_stage]

# scan ports join the chain ends
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} {
        error "chain $chain has no flops"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    set previous $in_net
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the tied-off output gets a buffer from the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $scan_out connect $out_net
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {![llength [lsearch -all -inline -not [lmap i [$tie getITerms] { $i getNet }] NULL]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $old_net
    }
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain [dict get $domain [lindex $members 0]] [llength $members]"
    foreach inst $members { puts $report "  [$inst getName]" }
}
close $report
global_connect
puts "scan stitch: [llength $flops] flops in [llength $chains] chains, [dict size $first_stage] synchronizer first stages"
