set name $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set corners $::env(VIEW_CORNERS)

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

define_corners {*}$corners
read_db $::env(VIEW_DB)
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
# Each corner takes sign-off's own extraction of that corner. The flow's
# single extraction gave every corner the same wires, and read FF hold 1.5 ps
# above sign-off on route_7.
proc read_parasitics {corners} {
    foreach corner $corners {
        read_spef -corner $corner $::env(VIEW_SPEF_$corner)
    }
}
read_parasitics $corners

# constraints of the mode, on the routed tree
# The layout flow leaves the scan enable free. The views hold it as the mode does.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1

# write_timing_model counts the clock port's driving cell into every arc, so
# the input drivers are read only once the model is written, for the slacks
# and the SDC.
read_sdc $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_parasitics $corners

# The shift mode holds each clock gate's test enable at 1. A timer that passed no
# edge through a gate held so would leave the registers behind it out of the
# view, so the first register or memory behind every gate must be clocked and
# have a timed setup path into a data pin in this mode.
proc first_sink {pin} {
    set queue [list $pin]
    while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -of [get_nets -of $pin] -filter "direction == input"] {
            set inst [get_cells -of $load]
            if {[regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
                lappend queue [get_pins -of $inst -filter "direction == output"]
            } else {
                return $inst
            }
        }
    }
    error "clock gate output [get_full_name $pin] reaches no register"
}
set gates [get_cells -hier -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
    error "no clock gate found in the layout"
}
set untimed {}
foreach gate $gates {
    set sink [first_sink [get_pins -of $gate -filter "direction == output"]]
    set data {}
    foreach pin [get_pins -of $sink -filter "direction == input"] {
        if {![regexp {/(CLK|clk)$} [get_full_name $pin]]} {
            lappend data $pin
        }
    }
    set timed [expr {[llength $data] > 0 && [llength [find_timing_paths -to $data -path_delay max]] > 0}]
    if {!$timed} {
        lappend untimed "[get_full_name $gate] -> [get_full_name $sink]"
    }
}
if {[llength $untimed]} {
    error "mode $mode leaves untimed the registers behind these clock gates: [join $untimed {; }]"
}
puts "clock gates: [llength $gates], each with a timed register or memory behind it in mode $mode"

# timing model, one corner a session
if {[info exists ::env(VIEW_LIB)]} {
    set corner [lindex $corners 0]
    set lib $::env(VIEW_LIB)
    write_timing_model -library_name ${name}_${mode}_[string tolower $corner] -cell_name $name $lib

    set arrivals [lmap clock [all_clocks] {
        format "%s %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]
    }]
    set note "$name in mode $mode at corner $corner, from the routed layout and sign-off's extraction at this corner, with clocks\
        propagated and no input driver. Memory timing inside is an estimate: the fakeram macros have a\
        typical view only, derated by 10% early and late. The arcs carry the block's own derates.\
        Port budgets count from the mean register clock arrival after the clock pin: [join $arrivals {, }]."
    if {![regsub {comment : "";} [read_text $lib] "comment : \"$note\";" text]} {
        error "$lib has no comment attribute to fill"
    }
    write_text $lib $text

    puts "without input drivers, as the model sees the ports"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# input drivers
read_sdc $::env(VIEW_DRIVERS)
read_parasitics $corners

# worst slacks and port paths at each corner
set summary [open $::env(VIEW_SUMMARY) w]
set view [expr {[info exists ::env(VIEW_LIB)] ? "liberty" : "sdc"}]
foreach corner $corners {
    puts $summary [format "%s %s %s setup %.3f" $view $mode $corner [worst_slack -max -scene $corner]]
    puts $summary [format "%s %s %s hold %.3f" $view $mode $corner [worst_slack -min -scene $corner]]
    # early and late clock arrival at the register that the port budgets count from
    foreach clock [all_clocks] {
        set clock [get_name $clock]
        with_output_to_variable arrival [list report_arrival -scene $corner -digits 3 [lindex [at_mean_arrival $clock] end]]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
            error "no rising arrival of $clock at its reference register: $arrival"
        }
        puts $summary "$view $mode $corner origin_$clock $early $late"
    }

    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -from [all_inputs] -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -to [all_outputs] -format end -group_path_count 3 -digits 3
}
close $summary

# constraints as read, with each port reference resolved to a register of the tree
if {[info exists ::env(VIEW_SDC)]} {
    set sdc $::env(VIEW_SDC)
    write_sdc -digits 4 $sdc
    # a driving cell named with one corner's library would time every corner with it
    regsub -all -line {^(set_driving_cell) -library \S+} [read_text $sdc] {\1} text
    write_text $sdc $text
}

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
