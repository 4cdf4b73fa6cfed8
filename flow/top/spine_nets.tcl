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
