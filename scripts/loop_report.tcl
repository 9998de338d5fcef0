source [file dirname [info script]]/load_layout.tcl
set slvt_limit 0.32
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# registers of the E7 loop
set accumulator [registers_matching {^u_cost_accumulate\.(cost|live|live_tag|count|kill_valid|kill_tag|done_valid|done_killed|done_index)(\\?\[|\$)}]
set kill [registers_matching {^u_cost_accumulate\.(kill_valid|kill_tag)(\\?\[|\$)}]
set issue_side [registers_matching {^u_(pred_store|orig_store|pair_issue)\.}]

# read ports of the macros that the kill steers
set read_macros {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(pred_store|orig_store)\.} [$inst getName]] && [string match fakeram* [[$inst getMaster] getName]]} {
        lappend read_macros $inst
    }
}
if {![llength $read_macros]} {
    error "no prediction or original macro found"
}
set read_pins {}
set read_nets {}
foreach inst $read_macros {
    foreach iterm [$inst getITerms] {
        if {[regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend read_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend read_nets [$iterm getNet]
        }
    }

    # the chip enable also opens the macro's clock gate
    set gate [$block findInst [regsub {u_macro$} [$inst getName] u_clock_gate.u_icg]]
    if {$gate eq "NULL"} {
        error "no clock gate beside [$inst getName]"
    }
    lappend read_pins "[$gate getName]/ENA"
}

# worst setup slack of each leg at the slow corner
proc leg_slack {name args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no timed path for $name"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "  %-28s %9.1f  %s" $name $slack $endpoint]
    return $slack
}

set corner [lindex $corners 0]
puts "E7 loop at corner $corner, parasitics $parasitics, [expr {$::env(CLOCK_TREE) ? "propagated" : "ideal"}] clocks"
puts [format "  %-28s %9s  %s" leg "slack ps" "worst endpoint"]
set slacks {}
lappend slacks [leg_slack "accumulator to accumulator" -from [sta_cells $accumulator] -to [sta_cells $accumulator]]
lappend slacks [leg_slack "into the accumulator" -to [sta_cells $accumulator]]
lappend slacks [leg_slack "out of the accumulator" -from [sta_cells $accumulator]]
lappend slacks [leg_slack "kill to issue registers" -from [sta_cells $kill] -to [sta_cells $issue_side]]
set kill_slack [leg_slack "kill to macro read pins" -from [sta_cells $kill] -to [get_pins $read_pins]]
lappend slacks $kill_slack
set worst [tcl::mathfunc::min {*}$slacks]

# cells of the loop: the accumulator's own cone, and the kill path into the
# issue registers and the macros' read pins
set loop_cells [cone_back [data_nets $accumulator]]
set kill_cone [cone_forward [concat {*}[lmap inst $kill { output_nets $inst }]]]
set issue_cone [cone_back [concat [data_nets $issue_side] $read_nets]]
foreach inst [dict keys $kill_cone] {
    if {[dict exists $issue_cone $inst]} {
        dict set loop_cells $inst 1
    }
}
set reached {}
foreach inst [concat [dict keys $kill_cone] $kill] {
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $issue_side $load] >= 0} {
                dict set reached $load 1
            }
        }
    }
}
foreach inst [concat $accumulator [dict keys $reached]] {
    dict set loop_cells $inst 1
}

proc slvt_count {insts} {
    set slvt 0
    foreach inst $insts {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    return $slvt
}

set loop_total [dict size $loop_cells]
set loop_slvt [slvt_count [dict keys $loop_cells]]

# whole block, taps and fill aside
set standard {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend standard $inst
    }
}
set block_total [llength $standard]
set block_slvt [slvt_count $standard]

puts ""
puts [format "  %-28s %9s %9s %7s" cells total SLVT share]
puts [format "  %-28s %9d %9d %6.1f%%" "E7 loop" $loop_total $loop_slvt [expr {100.0 * $loop_slvt / $loop_total}]]
puts [format "  %-28s %9d %9d %6.1f%%" "block" $block_total $block_slvt [expr {100.0 * $block_slvt / $block_total}]]
puts [format "  issue registers reached by the kill: %d" [dict size $reached]]
puts [format "  macro read pins and gate enables behind the kill: %d on %d macros" [llength $read_pins] [llength $read_macros]]

# the specification's target on a routed layout, 0 on a placed one
set target [expr {[info exists ::env(LOOP_TARGET)] ? $::env(LOOP_TARGET) : 0}]
set faults 0
if {$worst < $target} {
    puts "FAIL: the E7 loop has a worst setup slack of [format %.1f $worst] ps, under $target ps"
    incr faults
}
if {$block_slvt > $slvt_limit * $block_total} {
    puts "FAIL: SLVT share of the block is over [expr {int($slvt_limit * 100)}]%"
    incr faults
}
if {$faults} {
    exit 1
}
puts "PASS loop: worst slack [format %.1f $worst] ps, kill to macro read pins [format %.1f $kill_slack] ps"
