# a saved layout at the corners in CHECK_CORNERS, each with its own CHECK_LIBS_<corner>
set corners $::env(CHECK_CORNERS)
define_corners {*}$corners

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

foreach corner $corners {
    set libs $::env(CHECK_LIBS_$corner)
    if {![llength $libs]} {
        error "no libraries for corner $corner"
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
# with the clock tree, port delays count from the mean register arrival, as
# the constraints give them once the tree is built
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

# routed layouts bring their SPEF, placed ones are estimated
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set block [ord::get_db_block]

proc is_register {inst} {
    regexp {^(SDFH|DFF|ICG|fakeram)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# combinational cells behind a list of nets, up to registers and ports
proc cone_back {nets} {
    set cone {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [dict exists $cone $inst]} continue
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $cone
}

# combinational cells ahead of a list of nets, up to registers and ports
proc cone_forward {nets} {
    set cone {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [dict exists $cone $inst]} continue
            dict set cone $inst 1
            lappend nets {*}[output_nets $inst]
        }
    }
    return $cone
}

proc data_nets {insts} {
    set nets {}
    foreach inst $insts {
        set iterm [$inst findITerm D]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "[$inst getName] has no connected D pin"
        }
        lappend nets [$iterm getNet]
    }
    return $nets
}

proc registers_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no registers match $pattern"
    }
    return $found
}

# the database keeps bus brackets escaped, as the timer wants them
proc sta_cells {insts} {
    set cells [get_cells [lmap inst $insts { $inst getName }]]
    if {[llength $cells] != [llength $insts]} {
        error "found [llength $cells] of [llength $insts] cells in the timer"
    }
    return $cells
}
