# the flow's database at global placement, held to the constraints of one
# mode, the macro rules and the supply connections
read_db $::env(STAGE_DB)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]
set faults {}

# constraints: every endpoint is timed; names that match nothing are
# warnings of read_sdc, which the Makefile finds in the log
set mode $::env(CHECK_MODE)
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    lappend faults "$mode: $unconstrained"
}
with_output_to_variable other { check_setup -verbose -multiple_clock -loops -generated_clocks }
if {[string trim $other] ne ""} {
    lappend faults "$mode: $other"
}

# unclocked registers; spare flops, whose clock pins are tied low, have no clock
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set spare_clocks 0
set unclocked_pins {}
foreach line [lrange [split [string trim $unclocked] \n] 1 end] {
    set pin [string trim $line]
    set inst [$block findInst [file dirname $pin]]
    set tied 0
    if {$inst ne "NULL" && [string match spare_* [$inst getName]]} {
        set net [[$inst findITerm [file tail $pin]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {$tied} {
        incr spare_clocks
    } else {
        lappend unclocked_pins $pin
    }
}
if {[llength $unclocked_pins] || ([string trim $unclocked] ne "" && !$spare_clocks)} {
    lappend faults "$mode: $unclocked"
}

# macros: fixed, inside the core, on the grid, turned only so that their
# pins stay on a vertical face (R0, MY, MX, R180), apart
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach {other obox} $boxes {
        if {[$box xMin] < [lindex $obox 2] && [lindex $obox 0] < [$box xMax] && [$box yMin] < [lindex $obox 3] && [lindex $obox 1] < [$box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    lappend faults "no macros"
}

# supplies: every supply pin on a supply net; the grid itself is checked on
# the floorplan, where every cell sits on a row
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {$open < 10} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
            incr open
        }
    }
}
if {$open} {
    lappend faults "$open supply pins unconnected"
}

foreach fault $faults {
    puts "FAIL: $fault"
}
if {[llength $faults]} {
    error "flow check: [llength $faults] faults"
}
puts "PASS flow check: $mode constraints time every endpoint, [expr {[llength $boxes] / 2}] macros legal, supplies connected, $spare_clocks spare flop clocks tied low"
