# clock wires are priced as M5, not at the platform's far higher ohms per um
set_wire_rc -clock -layer M5

# each memory is clocked through a clock gate of its own, whose clock pin
# leaves the clock net while the register tree is built, so that the tree
# builder does not balance the gates with the registers. post_cts.tcl clocks
# them ahead of the registers, on a branch for each row of memory clock pins.
set ::memory_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/clk is open"
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
        error "[$inst getName]/clk is not driven by a clock gate of its own"
    }
    set pin [$gate findITerm CLK]
    lappend ::memory_clock_gates [list [$gate getName] [[$pin getNet] getName] [$inst getName]]
    $pin disconnect
}
puts "memory clock gates off the tree: [llength $::memory_clock_gates]"
