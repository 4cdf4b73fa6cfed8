# Mid station group: its registers by name, and the gates of the netlist whose loads all lie in the station.
# The group steers global placement only, and the placement stage removes it before repair.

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
