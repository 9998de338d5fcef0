# scan chain stitching by location
# chains 0 to 14 take the clk flops in 15 slices along the long axis, chain 15
# the ring_clk flops. Each slice is walked in strips that alternate direction.
source $::env(FLOW_DIR)/scan_procs.tcl

# first placement
# with every pin fixed the flow skips its placement before this hook, which
# would leave the chains stitched on unplaced cells, so it is run here
if {[all_pins_placed]} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set strip_height 4.32

set domain [scan_domains $block]
set flops [dict keys $domain]
set first_stage [first_stages $domain]

set strip [expr {int($strip_height * [$block getDbUnitsPerMicron])}]
set core_flops {}
set ring_flops {}
foreach inst $flops {
    lassign [centre $inst] x y
    if {[dict get $domain $inst] eq "clk"} {
        lappend core_flops [list $x $inst]
    } else {
        lappend ring_flops $inst
    }
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] { lindex $item 1 }]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set low [expr {$chain * $count / $core_chains}]
    set high [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [end_clear [serpentine [lrange $core_flops $low $high] $strip] $first_stage]
}
lappend chains [end_clear [serpentine $ring_flops $strip] $first_stage]

# scan ports join the chain ends
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} {
        error "chain $chain has no flops"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    set previous $in_net
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the tied-off output gets a buffer from the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $scan_out connect $out_net
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {![llength [lsearch -all -inline -not [lmap i [$tie getITerms] { $i getNet }] NULL]]} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $old_net
    }
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain [dict get $domain [lindex $members 0]] [llength $members]"
    foreach inst $members { puts $report "  [$inst getName]" }
}
close $report
global_connect
puts "scan stitch: [llength $flops] flops in [llength $chains] chains, [dict size $first_stage] synchronizer first stages"
