# Groups of the channel stations for global placement

proc station_registers {block patterns} {
    set registers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { lappend registers $inst }
        }
    }
    if {![llength $registers]} { error "no registers match $patterns" }
    return $registers
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Return merge: gates fed only by the registers of the two return stations, directly or through an inverter,
# with at least one input from each station, whose output reaches the port output registers within a few gates.
# Synthesis keeps the merge's border but not its instance names.
proc return_merge_gates {block near_pattern mid_pattern output_pattern} {
    set source {}
    foreach {side pattern} [list near $near_pattern mid $mid_pattern] {
        foreach register [station_registers $block [list $pattern]] {
            dict set source [$register getName] $side
            set net [output_net $register]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
                    dict set source [$load getName] $side
                }
            }
        }
    }
    set gates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $source [$inst getName]]} continue
        set sides {}
        set inputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            incr inputs
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "" || ![dict exists $source [$driver getName]]} {
                set sides {}
                break
            }
            dict set sides [dict get $source [$driver getName]] 1
        }
        if {!$inputs || [dict size $sides] != 2} continue
        if {[reaches_register [output_net $inst] $output_pattern 3]} { lappend gates $inst }
    }
    if {![llength $gates]} { error "no gates of the return merge found" }
    return $gates
}

proc reaches_register {net pattern depth} {
    if {$net eq "NULL" || $depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
            if {[string match $pattern [$load getName]]} { return 1 }
            continue
        }
        if {[reaches_register [output_net $load] $pattern [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

# Members: the seeds, then every gate outside a group whose loads all lie among the members; registers only where
# sequential is set
proc station_members {block seeds {sequential 1}} {
    set members {}
    foreach inst $seeds { dict set members [$inst getName] 1 }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
            if {!$sequential && [[$inst getMaster] isSequential]} continue
            set loads 0
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {$load eq $iterm} continue
                    incr loads
                    if {![dict exists $members [[$load getInst] getName]]} { incr outside }
                }
                incr outside [llength [[$iterm getNet] getBTerms]]
            }
            if {$loads && !$outside} {
                dict set members [$inst getName] 1
                set grown 1
            }
        }
    }
    return [dict keys $members]
}

proc station_group {block name boxes members} {
    set dbu [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members { $group addInst [$block findInst $member] }
    puts "$name group: [llength $members] cells"
}
