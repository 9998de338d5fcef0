source [file dirname [info script]]/load_layout.tcl
set bound 30.0

# Clock, scan and reset ports are left out: scan is timed in the shift mode and the
# resets are bounded without clock latency.
set skipped {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$}

if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
    set clocking "propagated"
} else {
    set clocking "ideal, no clock tree in this layout"
}

proc register_of {iterm} {
    set inst [$iterm getInst]
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        return $inst
    }
    return ""
}

# registers a port reaches or is reached from through combinational cells only
set port_registers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp $skipped $port]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set nets [list $net {*}[concat {*}[lmap inst [dict keys [cone_forward [list $net]]] { output_nets $inst }]]]
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                    set register [register_of $iterm]
                    if {$register ne ""} { dict set port_registers $register $port }
                }
            }
        }
    } else {
        set nets [list $net]
        foreach inst [dict keys [cone_back [list $net]]] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set register [register_of $iterm]
                    if {$register ne ""} { dict set port_registers $register $port }
                }
            }
        }
    }
}
if {![dict size $port_registers]} {
    error "no register found on a port path"
}

# rising-edge arrival at a clock pin, midway between early and late
proc clock_arrival {inst corner} {
    set pin [get_pins -of_objects [sta_cells [list $inst]] -filter "name == CLK"]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\w+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [$inst getName] in corner $corner: $text"
    }
    list $clock [expr {($early + $late) / 2.0}]
}

# spare flops, whose clock pins are tied low, have no clock and are left out
proc tied_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && ![tied_clock $inst]} {
        lappend registers $inst
    }
}

puts "port registers: [dict size $port_registers] of [llength $registers], clocks $clocking, parasitics $parasitics"
puts [format "  %-6s %-9s %10s %9s %9s  %s" corner clock "mean ps" "low ps" "high ps" "farthest register"]
set faults 0
foreach corner $corners {
    set arrival {}
    set sum {}
    set count {}
    foreach inst $registers {
        lassign [clock_arrival $inst $corner] clock time
        dict set arrival $inst [list $clock $time]
        dict incr count $clock
        dict set sum $clock [expr {[dict exists $sum $clock] ? [dict get $sum $clock] + $time : $time}]
    }
    foreach clock [lsort [dict keys $count]] {
        set mean [expr {[dict get $sum $clock] / [dict get $count $clock]}]
        set low 0.0
        set high 0.0
        set farthest "none"
        set distance -1.0
        foreach inst [dict keys $port_registers] {
            lassign [dict get $arrival $inst] own time
            if {$own ne $clock} continue
            set offset [expr {$time - $mean}]
            set low [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
            if {abs($offset) > $distance} {
                set distance [expr {abs($offset)}]
                set farthest "[$inst getName] ([dict get $port_registers $inst])"
            }
            if {abs($offset) > $bound} {
                incr faults
            }
        }
        puts [format "  %-6s %-9s %10.1f %9.1f %9.1f  %s" $corner $clock $mean $low $high $farthest]
    }
}

if {$faults} {
    puts "FAIL: $faults port register arrivals lie more than $bound ps from the mean of their clock"
    exit 1
}
puts "PASS port skew: every port register within $bound ps of its clock's mean"
