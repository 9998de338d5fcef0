set name $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set corners $::env(VIEW_CORNERS)
set dir $::env(VIEW_DIR)
set reports [file dirname $::env(VIEW_SUMMARY)]

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# the kit's libraries and the block's views
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $dir/${name}_${mode}_[string tolower $corner].lib
}
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_lef $dir/$name.lef

# a top that holds the block alone, with its ports wired out under their own names
set widths {}
foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set port [$mterm getName]
    set index {}
    regexp {^(.+)\[(\d+)\]$} $port -> port index
    dict lappend widths $port {*}$index
    dict set directions $port [string tolower [$mterm getIoType]]
}
set top ${name}_top
set lines [list "module $top ([join [dict keys $widths] {, }]);"]
dict for {port indices} $widths {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend lines "  [dict get $directions $port] $range$port;"
}
lappend lines "  $name u_block ([join [lmap port [dict keys $widths] { format ".%s(%s)" $port $port }] {, }]);" endmodule
set wrapper $reports/$top.v
set file [open $wrapper w]
puts $file [join $lines \n]
close $file
read_verilog $wrapper
link_design $top

# The block's constraints, with each port delay counted from the early or late clock
# arrival, at each corner, of the register inside the block that it referred to: the
# early one where the port launches for hold or captures for setup, else the late one.
# The arcs already carry the block's derates, so none is applied again. The
# port delay lines are taken out of the text and set at each corner.
set constraints [read_text $dir/${name}_$mode.sdc]
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $constraints {} constraints
regsub -all -line {^(current_design|set_timing_derate) .*$} $constraints {} constraints
set port_delays [regexp -all -inline -line {^set_(?:input|output)_delay .*$} $constraints]
regsub -all -line {^set_(input|output)_delay .*$} $constraints {} constraints
uplevel #0 $constraints

set summary [open $::env(VIEW_SUMMARY) w]
foreach corner $corners {
    set origins {}
    foreach line [split [read_text $reports/${mode}_[string tolower $corner].slack] \n] {
        if {[regexp {^liberty \S+ \S+ origin_(\S+) (\S+) (\S+)$} $line -> clock early late]} {
            dict set origins $clock [dict create early $early late $late]
        }
    }
    foreach line $port_delays {
        regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> kind delay options
        regexp -- {-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock
        set words [split $options]
        set sides [lsearch -all -inline -regexp $words {^-(min|max)$}]
        if {![llength $sides]} {
            set sides {-min -max}
        }
        set options [join [lsearch -all -inline -not -regexp $words {^-(min|max|add_delay)$}]]
        foreach side $sides {
            set origin [dict get $origins $clock [expr {($kind eq "input") == ($side eq "-min") ? "early" : "late"}]]
            set value [expr {$kind eq "input" ? $delay + $origin : $delay - $origin}]
            uplevel #0 "set_${kind}_delay $value $side $options"
        }
    }

    puts "corner $corner, port delays counted from $origins"
    report_checks -path_delay max -scenes $corner -from [all_inputs] -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -from [all_inputs] -format end -group_path_count 3 -digits 3
    report_checks -path_delay max -scenes $corner -to [all_outputs] -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -to [all_outputs] -format end -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $corner -from [all_inputs] -digits 3
    puts $summary [format "read_back %s %s setup %.3f" $mode $corner [worst_slack -max -scene $corner]]
    puts $summary [format "read_back %s %s hold %.3f" $mode $corner [worst_slack -min -scene $corner]]
}
close $summary
