# clock wires are priced as M5, not at the platform's far higher ohms per um
set_wire_rc -clock -layer M5

# memory clock pins leave the clock net while the register tree is built,
# because the tree builder would give the nine memories a tree of their own,
# clocked well ahead of the registers. post_cts.tcl clocks them from the leaf
# level of the register tree.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/clk is open"
    }
    lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "memory clock pins off the tree: [llength $::memory_clock_pins]"
