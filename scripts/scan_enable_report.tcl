source [file dirname [info script]]/load_layout.tcl

# a routed layout is timed with its clock tree, as sign-off times it
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# worst arrival of scan_en at the scan enables of each clock's scan flops and
# clock gates, in the shift mode, against the shift period
set corner [lindex $corners 0]
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set kind flops
    } elseif {[string match ICG* $master]} {
        set kind gates
    } else {
        continue
    }
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "[$inst getName] is clocked by [llength $clocks] clocks"
    }
    dict lappend groups "[get_name [lindex $clocks 0]] $kind" "[$inst getName]/SE"
}

puts "scan_en at corner $corner, parasitics $parasitics, [expr {$::env(CLOCK_TREE) ? "propagated" : "ideal"}] clocks"
puts [format "  %-9s %-6s %6s %10s %10s %10s  %s" clock kind pins "arrival" "required" "slack" "worst endpoint"]
set worst Inf
foreach group [lsort [dict keys $groups]] {
    lassign $group clock kind
    set pins [dict get $groups $group]
    set paths [find_timing_paths -path_delay max -from [get_ports scan_en] -to [get_pins $pins] -group_path_count 1]
    if {![llength $paths]} {
        error "no timed path from scan_en to the $kind of $clock"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "  %-9s %-6s %6d %10.1f %10.1f %10.1f  %s" $clock $kind [llength $pins] \
        [get_property $path arrival] [get_property $path required] $slack [get_full_name [get_property $path endpoint]]]
    set worst [expr {min($worst, $slack)}]
}
puts [format "worst scan_en setup slack in shift: %.1f ps" $worst]
if {$worst < 0} {
    puts "FAIL: scan_en misses the shift period"
    exit 1
}
puts "PASS scan_en timed to every scan enable"
