source [file dirname [info script]]/load_layout.tcl
set_propagated_clock [all_clocks]

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
    error "no clock defined in $::env(CHECK_SDC)"
}

# clock pins of the registers and the macros; spare flops, whose clock pins
# are tied low, have no clock
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master] && [tied_low [$inst findITerm CLK]]} continue
    if {[regexp {^(SDFH|DFF)} $master]} {
        lappend sinks [list register [$inst findITerm CLK]]
    } elseif {[regexp {^fakeram} $master]} {
        lappend sinks [list macro [$inst findITerm clk]]
    }
}
if {![llength [lsearch -all -index 0 $sinks register]]} {
    error "no register found in $::env(CHECK_DEF)"
}

# The derates are 0.95 early and 1.05 late, so the midpoint of the two arrivals
# is the insertion delay without derate.
proc rising_arrival {iterm corner} {
    set terminal [[$iterm getMTerm] getName]
    set name "[[$iterm getInst] getName]/$terminal"
    if {[$iterm getNet] eq "NULL"} {
        error "$name is not connected"
    }
    set pin [get_pins -of_objects [sta_cells [list [$iterm getInst]]] -filter "name == $terminal"]
    if {[llength $pin] != 1} {
        error "$name not found in the timer"
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\w+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        error "no rising clock arrival at $name in corner $corner: $text"
    }
    list $clock [expr {($early + $late) / 2.0}] $name
}

proc spread {rows} {
    set times [lsort -real -index 1 $rows]
    set sum 0.0
    foreach row $times {
        set sum [expr {$sum + [lindex $row 1]}]
    }
    set low [lindex $times 0]
    set high [lindex $times end]
    list [llength $times] [lindex $low 1] [expr {$sum / [llength $times]}] [lindex $high 1] [lindex $high 2]
}

foreach corner $corners {
    set arrivals {}
    foreach sink $sinks {
        lassign $sink kind iterm
        lassign [rising_arrival $iterm $corner] clock time name
        if {$clock ni $clocks} {
            error "$name is clocked by $clock, which the constraints do not define"
        }
        dict lappend arrivals $clock [list $kind $time $name]
    }

    puts "clock tree at corner $corner, parasitics $parasitics, insertion delay from the clock port"
    puts [format "  %-9s %-10s %6s %8s %8s %8s %8s  %s" clock sinks count "min ps" "mean ps" "max ps" "skew ps" "latest pin"]
    foreach clock $clocks {
        if {![dict exists $arrivals $clock]} {
            error "clock $clock reaches no register or macro"
        }
        set rows [dict get $arrivals $clock]
        set registers [lsearch -all -inline -index 0 $rows register]
        if {![llength $registers]} {
            error "clock $clock reaches no register"
        }
        set groups [list registers $registers]
        set macros [lsearch -all -inline -index 0 $rows macro]
        if {[llength $macros]} {
            lappend groups macros $macros all $rows
        }
        foreach {label group} $groups {
            lassign [spread $group] count low mean high latest
            puts [format "  %-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $label $count $low $mean $high [expr {$high - $low}] $latest]
        }
    }
}
puts "clock report done: [llength $clocks] clocks, [llength $sinks] clock pins, corners $corners"
