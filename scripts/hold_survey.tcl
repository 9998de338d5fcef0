# worst hold slack through each hold buffer of a routed layout, at one corner
# in one mode: the margin that each buffer's paths keep beyond sign-off's bound
# The constraints count port delays from the mean register arrival once the
# tree stands, so they are read again with the tree propagated and the SPEF in.
set ::clock_tree_built 1
source [file dirname [info script]]/load_layout.tcl
set_propagated_clock [all_clocks]
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set corner [lindex $corners 0]
set pattern $::env(SURVEY_NAMES)
set out [open $::env(SURVEY_TSV) w]
set count 0
set untimed 0
foreach inst [$block getInsts] {
    if {![regexp "^${pattern}\$" [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$output eq ""} {
        error "hold buffer [$inst getName] has no output pin"
    }
    set paths [find_timing_paths -path_delay min -through $output -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
    } else {
        set slack none
        incr untimed
    }
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t$slack"
    incr count
}
close $out
if {!$count} {
    error "no instance matches $pattern"
}
puts "hold survey done: $count hold buffers at $corner, $untimed on no timed path"
