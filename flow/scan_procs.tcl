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

# scan flops with the clock port behind each
proc scan_domains {block} {
    set domain {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {$clock ni {clk ring_clk}} {
            error "[$inst getName] is clocked from '$clock'"
        }
        dict set domain $inst $clock
    }
    return $domain
}

# A synchronizer's first stage takes a reset port or a flop of the other clock.
# Its output must only reach the second stage, so no chain may end on it.
proc first_stages {domain} {
    set first_stage {}
    dict for {inst clock} $domain {
        set source [data_source [[$inst findITerm D] getNet]]
        if {$source in {rst_n ring_rst_n}} {
            dict set first_stage $inst 1
        } elseif {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
            dict set first_stage $inst 1
        }
    }
    return $first_stage
}
