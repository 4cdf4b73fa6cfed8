# Checks at the end of a layout stage

set block [ord::get_db_block]
set failures {}

# Endpoints
set endpoint_report $::env(STAGE_DIR)/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set handle [open $endpoint_report]
set endpoint_text [read $handle]
close $handle
if {[regexp -nocase {unconstrained} $endpoint_text]} {
    lappend failures "unconstrained endpoints, see $endpoint_report"
}

# Macros inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [expr {round(0.001 * [$block getDefUnits])}]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "[$inst getName] is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
        lappend failures "[$inst getName] is not fixed"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Supply pins
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open_supply
            if {$open_supply <= 5} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "STAGE CHECK FAILED: $failure" }
    error "[llength $failures] stage checks failed"
}
puts "stage checks passed: [llength $macros] macros, supplies connected, every endpoint constrained"
