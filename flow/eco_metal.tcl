# metal-only patch of release 1.3 on the routed start: spare gates of the
# cluster beside ring_sync and ring_node take the new logic, no cell moves
read_db $::env(ECO_START_DB)
source $::env(ECO_NETS)
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)

proc write_step {name} {
    write_db $::env(ECO_RESULTS)/$name.odb
    puts "eco: wrote $name.odb"
}

proc find_register {stem} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {$name eq $stem || [string first "$stem\$" $name] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "register $stem matches [llength $found] instances" }
    return [lindex $found 0]
}

# gate map
# Each gate is a spare cell; its inputs leave the cluster's tie net. The
# read path of ring_node loads read_rest[31:8] from the read mux on the edge
# that brings byte 2 of a read, so bit 31 of CONTROL is read_rest[23] and
# bits 8 and 9 of ID are read_rest[0] and read_rest[1].
#   spare_ring_sync_0  NAND2  address_not_id      address is not 0x00
#   spare_ring_sync_1  NAND2  limits_pending      limit_pending or limit_request
#   spare_ring_sync_2  NOR2   read_id             byte 2 of a read of ID
#   spare_ring_sync_3  NOR2   read_control        byte 2 of a read of CONTROL
#   spare_ring_sync_6  AO22   read_rest[23] next  old next, or LIMITS_PENDING when reading CONTROL
#   spare_ring_sync_7  OA22   read_rest[1] next   old next, or 1 when reading ID (revision bit 9)
#   spare_ring_sync_8  XOR2   read_rest[0] next   old next, inverted when reading ID (revision bit 8; the old next is 1 there)
set gates {
    spare_ring_sync_0 {A net:address_low_zero B net:address_high_zero Y new:address_not_id}
    spare_ring_sync_1 {A net:limit_pending_n B net:limit_request_n Y new:limits_pending}
    spare_ring_sync_2 {A net:position_not_2 B new:address_not_id Y new:read_id}
    spare_ring_sync_3 {A net:position_not_2 B net:address_not_control Y new:read_control}
    spare_ring_sync_6 {A1 new:read_control A2 new:limits_pending B1 net:read_rest_23_next B2 net:read_rest_23_next Y new:read_rest_23_next}
    spare_ring_sync_7 {A1 net:read_rest_1_next A2 new:read_id B1 net:read_rest_1_next B2 new:read_id Y new:read_rest_1_next}
    spare_ring_sync_8 {A net:read_rest_0_next B new:read_id Y new:read_rest_0_next}
}
set loads {
    u_ring_node.read_rest[23] read_rest_23_next
    u_ring_node.read_rest[1] read_rest_1_next
    u_ring_node.read_rest[0] read_rest_0_next
}

# nets of the patch
set touched {}
set new_nets {}
proc patch_net {word} {
    upvar new_nets new_nets touched touched
    lassign [split $word :] kind key
    if {$kind eq "new"} {
        if {![dict exists $new_nets $key]} {
            set net [odb::dbNet_create [ord::get_db_block] eco13_$key]
            $net setSigType SIGNAL
            dict set new_nets $key $net
        }
        set net [dict get $new_nets $key]
    } else {
        set net [[ord::get_db_block] findNet $::eco_net($key)]
        if {$net eq "NULL"} { error "no net $::eco_net($key) for $key" }
    }
    $net setDoNotTouch 0
    dict set touched [$net getName] 1
    return $net
}

# new next states first, so that the old ones are found before the flops move
foreach {stem key} $loads {
    set inst [find_register $stem]
    set old [[$inst findITerm D] getNet]
    if {[$old getName] ne $::eco_net($key)} { error "$stem/D is on [$old getName], not $::eco_net($key)" }
}

# spare inputs and outputs
set report [open $::env(ECO_REPORTS)/eco_gates.txt w]
foreach {name pins} $gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no spare cell $name" }
    $inst setDoNotTouch 0
    foreach {pin word} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$name has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        set net [patch_net $word]
        $iterm connect $net
    }
    $inst setDoNotTouch 1
    lassign [$inst getLocation] x y
    puts $report [format "%-18s %-22s %7.3f %7.3f  %s" $name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $pins]
}
close $report
write_step eco_1_gates

# register loads
foreach {stem key} $loads {
    set inst [find_register $stem]
    set iterm [$inst findITerm D]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [dict get $new_nets $key]
    puts "eco: [$inst getName]/D now on eco13_$key"
}
write_step eco_2_loads

# wires of the touched nets come off, to be routed again
set report [open $::env(ECO_REPORTS)/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $report $name
}
close $report
puts "eco: [dict size $touched] nets touched, [dict size $new_nets] of them new"
write_step eco_3_open
write_def $::env(ECO_OPEN_DEF)
