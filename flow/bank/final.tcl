# trm_bank antennas, fill cells, final database and extracted timing

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
source $::env(PNR_HOOKS)
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/bank.sdc
set_propagated_clock [all_clocks]
source flow/bank/rc.tcl
estimate_like_extraction $platform/rcx_patterns.rules

# Antennas
# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so any violation found here stops the stage.
file mkdir $build/reports
set antenna_violations [check_antennas -report_file $build/reports/final_antennas.rpt]
if {$antenna_violations > 0} {
    error "final: $antenna_violations antenna violations, see $build/reports/final_antennas.rpt"
}

# Rail vias beside cell cuts
# Scan flops and a few other cells have a V1 on the M2 track next to a rail.
# Where such a cut lies within 30 nm, corner to corner, of a rail via under
# a strap, the rule deck fails it (V1.S.3), and only placement decides it.
# The via stack at that crossing is taken out, where its rail keeps at
# least two others.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set least [expr {round(0.030 * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc v1_boxes {boxes} {
    set cuts {}
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
            lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $cuts
}

proc too_close {a b least} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    expr {$dx * $dx + $dy * $dy < $least * $least}
}

# Cell cuts, by the rail they lie beside
set master_cuts [dict create]
set beside [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_cuts $name]} {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        dict set master_cuts $name [v1_boxes $boxes]
    }
    set cuts [dict get $master_cuts $name]
    if {$cuts eq ""} {
        continue
    }
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        switch [$inst getOrient] {
            R0 { }
            MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            R180 {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            default { error "final: [$inst getName] stands in orientation [$inst getOrient]" }
        }
        set placed [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
            [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
        dict lappend beside [expr {round(($y0 + $y1 + 2 * [$box yMin]) / 2.0 / $row_height)}] $placed
    }
}

set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Rail vias, each with its cuts and the rail piece it stands on
    set rails [dict create]
    set stacks {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
                dict lappend rails [expr {round([$box yCenter] / double($row_height))}] [list [$box xMin] [$box xMax]]
            } elseif {[$box isVia] && [$box getBlockVia] ne "NULL" &&
                      [[[$box getBlockVia] getBottomLayer] getName] eq "M1"} {
                lappend stacks [list $box [v1_boxes [$box getViaBoxes]]]
            }
        }
    }
    set rail_count [dict create]
    set stack_rail {}
    foreach stack $stacks {
        lassign $stack box cuts
        set rail [expr {round([$box yCenter] / double($row_height))}]
        set piece "$rail none"
        foreach span [dict get $rails $rail] {
            lassign $span x0 x1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
                set piece "$rail $x0"
                break
            }
        }
        dict incr rail_count $piece
        lappend stack_rail $piece
    }

    # Stacks that a cell cut comes too close to
    foreach stack $stacks piece $stack_rail {
        lassign $stack box cuts
        set rail [lindex $piece 0]
        if {![dict exists $beside $rail] || [dict get $rail_count $piece] < 3} {
            continue
        }
        set conflict 0
        foreach cell_cut [dict get $beside $rail] {
            foreach cut $cuts {
                if {[too_close $cut $cell_cut $least]} {
                    set conflict 1
                    break
                }
            }
            if {$conflict} {
                break
            }
        }
        if {!$conflict} {
            continue
        }
        set x0 [expr {[$box xMin] - $least}]
        set x1 [expr {[$box xMax] + $least}]
        set y0 [expr {[$box yMin] - 2 * $least}]
        set y1 [expr {[$box yMax] + 2 * $least}]
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
                    odb::dbSBox_destroy $shape
                }
            }
        }
        dict incr rail_count $piece -1
        incr removed
    }
}
puts "final: $removed rail via stacks taken out beside cell cuts"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Fill
# One filler set for each threshold, so every gap matches its neighbours' implant
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing on extracted wires, after the database is written
# A router short left in the layout must not hide the timing report; the
# short itself is counted by the router's check.
extract_for_timing_despite_faults $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/final_hold.rpt
report_clock_skew -digits 1 > $build/reports/final_skew.rpt
foreach name $corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $name] 0]
        puts [format "corner %s worst slack %s %.1f" $name $delay [get_property $path slack]]
    }
}
report_wns -digits 1
report_tns -digits 1
report_design_area
report_cell_usage > $build/reports/final_cells.rpt
