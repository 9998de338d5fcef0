# scan chains ordered by clock leaf
# Once the tree stands, each chain is ordered again so that neighbours hang on
# the same leaf net wherever they can. A link between two leaves sees the
# tree's skew and the early derate on the whole uncommon clock path, and needs
# hold buffers in shift mode. The chains keep their lengths and scan ports,
# and each keeps its last flop, because the cells between that flop and the
# scan output can be shared with its functional loads.
source $::env(FLOW_DIR)/scan_procs.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_chains 15
set strip [expr {int(1.08 * $units)}]

proc leaf_of {inst} {
    [$inst findITerm CLK] getNet
}

proc is_link_cell {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# present chains, each scan input followed back through its link cells.
# A scan port keeps the cells between it and its chain, which hold its port
# buffer. Links between flops drop theirs, and must not invert.
proc present_chains {block domain chains} {
    set sinks {}
    foreach inst [dict keys $domain] {
        lappend sinks [list [$inst findITerm SI] [$inst getName]]
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        lappend sinks [list $port "scan_out\[$chain\]"]
    }
    set after {}
    set starts {}
    set buffers {}
    foreach sink $sinks {
        lassign $sink pin name
        set net [$pin getNet]
        set cells {}
        set inversions 0
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                error "the scan input $name is not driven"
            }
            if {[$driver getTypeName] eq "dbBTerm"} {
                set source [$driver getName]
                break
            }
            set inst [$driver getInst]
            if {![is_link_cell $inst]} {
                set source [$inst getName]
                break
            }
            lappend cells $inst
            incr inversions [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
            set net [[$inst findITerm A] getNet]
        }
        if {[dict exists $after $source]} {
            error "$source drives two scan inputs"
        }
        dict set after $source $name
        if {[string match scan_in* $source]} {
            dict set starts $source [$pin getNet]
        } elseif {[string match scan_out* $name]} {
            continue
        } elseif {$inversions % 2} {
            error "the scan link into $name inverts"
        } else {
            foreach inst $cells { dict set buffers $inst 1 }
        }
    }
    set found {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members {}
        set source "scan_in\[$chain\]"
        while {[dict exists $after $source] && ![string match scan_out* [dict get $after $source]]} {
            set source [dict get $after $source]
            lappend members [$block findInst $source]
        }
        if {![dict exists $after $source] || [dict get $after $source] ne "scan_out\[$chain\]"} {
            error "chain $chain does not reach scan_out\[$chain\] after [llength $members] flops"
        }
        lappend found [list $members [dict get $starts "scan_in\[$chain\]"]]
    }
    list $found [dict keys $buffers]
}

proc leaf_crossings {chains} {
    set count 0
    foreach members $chains {
        for {set i 1} {$i < [llength $members]} {incr i} {
            if {[leaf_of [lindex $members $i]] ne [leaf_of [lindex $members [expr {$i - 1}]]]} { incr count }
        }
    }
    return $count
}

set domain [scan_domains $block]
set first_stage [first_stages $domain]
lassign [present_chains $block $domain [expr {$core_chains + 1}]] present link_buffers
set old_chains [lmap item $present { lindex $item 0 }]

# leaf groups in order along the long axis
proc leaf_groups {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [leaf_of $inst] $inst
    }
    set placed {}
    dict for {leaf members} $groups {
        set sum 0
        foreach inst $members { incr sum [lindex [centre $inst] 0] }
        lappend placed [list [expr {$sum / [llength $members]}] $members]
    }
    lmap item [lsort -integer -index 0 $placed] { lindex $item 1 }
}

# a chain's pieces of groups from south to north, each walked in narrow strips
proc order_chain {pieces strip} {
    set placed {}
    foreach piece $pieces {
        set sum 0
        foreach inst $piece { incr sum [lindex [centre $inst] 1] }
        lappend placed [list [expr {$sum / [llength $piece]}] $piece]
    }
    set order {}
    foreach item [lsort -integer -index 0 $placed] {
        lappend order {*}[serpentine [lindex $item 1] $strip]
    }
    return $order
}

# the ordered groups cut into chains of the present lengths, each chain a
# list of pieces that share a leaf
proc split_groups {groups lengths} {
    set chains {}
    set pieces {}
    set piece {}
    set taken 0
    foreach group $groups {
        foreach inst $group {
            lappend piece $inst
            incr taken
            if {$taken == [lindex $lengths [llength $chains]]} {
                lappend pieces $piece
                lappend chains $pieces
                set pieces {}
                set piece {}
                set taken 0
            }
        }
        if {[llength $piece]} {
            lappend pieces $piece
            set piece {}
        }
    }
    if {[llength $chains] != [llength $lengths] || $taken} {
        error "chain lengths [join $lengths +] do not add up to the flops"
    }
    return $chains
}

set core_flops {}
set core_lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend core_flops {*}[lrange [lindex $old_chains $chain] 0 end-1]
    lappend core_lengths [expr {[llength [lindex $old_chains $chain]] - 1}]
}
set chains {}
set chain 0
foreach pieces [split_groups [leaf_groups $core_flops] $core_lengths] {
    lappend chains [concat [order_chain $pieces $strip] [lindex $old_chains $chain end]]
    incr chain
}
set ring_flops [lrange [lindex $old_chains $core_chains] 0 end-1]
lappend chains [concat [order_chain [leaf_groups $ring_flops] $strip] [lindex $old_chains $core_chains end]]

# every pin but the scan inputs keeps its net, which is checked at the end
proc functional_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "SI"} continue
            dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
        }
    }
    return $pins
}
set pins_before [functional_pins $block]

# relink the chains, and take out the buffers of the old links
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] != [llength [lindex $old_chains $chain]]} {
        error "chain $chain: [llength $members] flops, was [llength [lindex $old_chains $chain]]"
    }
    if {[dict exists $first_stage [lindex $members end]]} {
        error "chain $chain ends on the synchronizer first stage [[lindex $members end] getName]"
    }
    lassign [lindex $present $chain] old previous
    foreach inst $members {
        if {[dict get $domain $inst] ne [dict get $domain [lindex $members 0]]} {
            error "chain $chain mixes clocks at [$inst getName]"
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    puts $report "chain $chain [dict get $domain [lindex $members 0]] [llength $members]"
    foreach inst $members { puts $report "  [$inst getName]" }
}
close $report

set removed 0
set left $link_buffers
while {1} {
    set kept {}
    foreach buffer $left {
        set out [[$buffer findITerm Y] getNet]
        if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} {
            lappend kept $buffer
            continue
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr removed
    }
    if {[llength $kept] == [llength $left]} break
    set left $kept
}
dict for {pin net} [functional_pins $block] {
    if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net} {
        error "scan restitch moved $pin to $net"
    }
}
puts "scan restitch: leaf changes along the chains [leaf_crossings $old_chains] before, [leaf_crossings $chains] after; $removed of [llength $link_buffers] link buffers removed"
