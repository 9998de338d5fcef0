source [file dirname [info script]]/load_layout.tcl
set_propagated_clock [all_clocks]

# the memories' views are typical only, so the constraints give their own
# delays 10% either way; the read arc of each macro must show it
set derate_late 1.10
set derate_early 0.90

proc read_arc {inst_name delay_type} {
    sta::redirect_string_begin
    report_checks -from [get_pins $inst_name/clk] -path_delay $delay_type -format full -digits 1 -fields {input_pin}
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+/rd_out\S*)\s+\((fakeram\w+)\)} $line -> incr arrival pin master]} {
            return [list $incr $pin $master $text]
        }
    }
    error "no read arc of $inst_name in its $delay_type path"
}

# the full late read path of each macro, for the record
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        puts "late read path of [$inst getName]"
        puts [lindex [read_arc [$inst getName] max] 3]
    }
}

set failed 0
set corner [lindex $corners 0]
puts "memory read arcs at corner $corner, $parasitics parasitics"
puts [format "  %-44s %-18s %8s %8s %10s" macro master late early late/early]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master]} {
        continue
    }
    set name [$inst getName]
    lassign [read_arc $name max] late pin
    lassign [read_arc $name min] early
    # the read arc's table is flat, so its late and early delays differ by
    # the derates alone: 1.10 / 0.90 with the memory derate, 1.05 / 0.95
    # with only the 5% OCV
    set ratio [expr {$late / $early}]
    puts [format "  %-44s %-18s %8.1f %8.1f %10.3f" $name $master $late $early $ratio]
    if {abs($ratio - $derate_late / $derate_early) > 0.002} {
        puts "FAIL: $name reads without the memory derate"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "PASS memory derate: every macro's read arc carries 10% late and early"
