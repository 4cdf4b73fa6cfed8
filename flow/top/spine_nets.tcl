# Long nets of the spine: signal nets that reach above the south end and run further north than one pin group.
# Clock nets are left to the clock tree.

proc spine_nets {block min_height} {
    set south [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "trm_bank"} continue
        [$inst getBBox] yMin
    }]]
    set reach [expr {round($min_height * [$block getDefUnits])}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[$net getName] in {clk scan_en}} continue
        set ys {}
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK clk}} { set clock 1 }
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend ys $y }
        }
        if {$clock} continue
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend ys $y }
        }
        if {[llength $ys] < 2} continue
        set low [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
        if {$high > $south && $high - $low >= $reach} { lappend nets $net }
    }
    return $nets
}

# Spine nets that leave the spine: a partition pin, a port or a cell beside it. The others run along the spine
# between station cells and repeaters.
proc nets_leaving_spine {block nets} {
    set x0 {}
    set x1 {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "trm_bank"} continue
        set box [$inst getBBox]
        if {[$box xMin] == 0} {
            lappend x0 [$box xMax]
        } else {
            lappend x1 [$box xMin]
        }
    }
    set x0 [tcl::mathfunc::max {*}$x0]
    set x1 [tcl::mathfunc::min {*}$x1]
    set leaving {}
    foreach net $nets {
        set inside [expr {![llength [$net getBTerms]]}]
        foreach iterm [$net getITerms] {
            if {!$inside} break
            set inst [$iterm getInst]
            lassign [$inst getLocation] x
            if {[[$inst getMaster] isBlock] || $x < $x0 || $x > $x1} { set inside 0 }
        }
        if {!$inside} { lappend leaving $net }
    }
    return $leaving
}
