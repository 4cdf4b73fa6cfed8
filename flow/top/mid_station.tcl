# Mid station group: its registers by name, and the gates of the netlist whose loads all lie in the station.
# Buffers that repair adds can inherit the group of a driver in the station while they serve the south end,
# so every repair is followed by taking out each cell that drives anything outside the station.

proc mid_station_members {block} {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match u_mid_request_station.* [$inst getName]] || [string match u_mid_return_station.* [$inst getName]]} {
            dict set members [$inst getName] 1
        }
    }
    if {![dict size $members]} { error "no mid station cells" }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} continue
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
    return $members
}

# A cell taken out of the station stands where the station put it, far from its own pins, so it moves to their centre.
proc move_to_pins {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} return
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
}

proc update_mid_station_group {block} {
    set group [$block findGroup mid_station]
    set members {}
    foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
    set removed {}
    set shrunk 1
    while {$shrunk} {
        set shrunk 0
        foreach name [dict keys $members] {
            if {[string match u_mid_* $name]} continue
            set inst [$block findInst $name]
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} { incr outside }
                }
                incr outside [llength [[$iterm getNet] getBTerms]]
            }
            if {$outside} {
                dict unset members $name
                lappend removed $inst
                set shrunk 1
            }
        }
    }
    foreach inst $removed {
        $group removeInst $inst
        move_to_pins $inst
    }
    puts "mid station group: [dict size $members] cells, [llength $removed] taken out"
}
