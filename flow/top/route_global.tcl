# Top global route, and repair on its wires at both corners

source $::env(FLOW_DIR)/corner_views.tcl
source $::env(FLOW_DIR)/spine_nets.tcl
source $::env(FLOW_DIR)/spine_repeaters.tcl
source $::env(PNR_HOOKS)
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_wire_values
estimate_like_extraction $platform/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7

# Spine buses on M6 and M7, found again on the repaired netlist; those with every pin in the spine keep the range
set block [ord::get_db_block]
set spine_buses [nets_leaving_spine $block [spine_nets $block 50]]
keep_nets_on_layers $spine_buses M6-M7
puts "spine buses on M6 and M7: [llength $spine_buses] nets"

# Spine reserve
# The spine carries no bus along it: M7 is held back 90% over its whole length, as in release 1.0, and M3 and M5
# 60% outside the station regions (the spine from the middle of pair 1 to that of pair 3), where the stations'
# lanes run north and south. With the read lanes on the spine's M7 and no reserve there, trm-route-12 left 112,525
# router markers in the spine. With M7 free inside the station regions (trm-place-43) the routability check found
# more faults in the stations' spine than with it held back (146,000 against 113,000 in pairs 2 and 3).
lassign [spine_layout $block] spine_x0 spine_x1
set dbu [$block getDefUnits]
set pairs [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trm_bank"} continue
    set box [$inst getBBox]
    list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]]
set south [lindex $pairs 0 0]
set station_low [expr {([lindex $pairs 0 0] + [lindex $pairs 0 1]) / 2.0}]
set station_high [expr {([lindex $pairs 4 0] + [lindex $pairs 4 1]) / 2.0}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set_global_routing_region_adjustment [list $spine_x0 $south $spine_x1 $die_top] -layer M7 -adjustment 0.9
foreach layer {M3 M5} {
    set_global_routing_region_adjustment [list $spine_x0 $south $spine_x1 $station_low] -layer $layer -adjustment 0.6
    set_global_routing_region_adjustment [list $spine_x0 $station_high $spine_x1 $die_top] -layer $layer -adjustment 0.6
}
puts [format "spine reserve: M7 from %.2f um, M3 and M5 outside %.2f to %.2f um" $south $station_low $station_high]

# Keep-out bands along the partitions' north and south edges
# The partitions' abstract covers M1 to M5 up to their edges. In trm-route-4 the router ran M4 and M5 wires in
# the channels up to about 0.06 um from that edge, and the router's own checker then found 144 spacing markers
# against the partitions (Metal_Spacing on M4 and M5, at y = 69.04, 440.71 and 449.20 um). Bands of 0.1 um on M4
# and M5 outside those edges keep the wires off; they leave out the top's supply straps that cross them.
proc supply_spans {block layer y0 y1} {
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [lsort -integer -index 0 $spans]
}
set band [expr {round(0.1 * $dbu)}]
set band_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trm_bank"} continue
    set box [$inst getBBox]
    foreach {y0 y1} [list [expr {[$box yMin] - $band}] [$box yMin] [$box yMax] [expr {[$box yMax] + $band}]] {
        foreach layer {M4 M5} {
            set x [expr {[$box xMin] - $band}]
            set x_end [expr {[$box xMax] + $band}]
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            foreach span [concat [supply_spans $block $layer $y0 $y1] [list [list [expr {$x_end + $band}] $x_end]]] {
                lassign $span s0 s1
                set gap_end [expr {min($s0 - $band, $x_end)}]
                if {$gap_end > $x} {
                    odb::dbObstruction_create $block $tech_layer $x $y0 $gap_end $y1
                    incr band_count
                }
                set x [expr {max($x, $s1 + $band)}]
            }
        }
    }
}
puts "keep-out bands at the partition edges: $band_count"

# Reserve for the detailed router
# The global router fills a layer to its last track, where the detailed router needs some free beside the pins.
# On the tree of trm-route-4, a reserve of 15% on M6 and M7 read -16.1 ps after repair, but the router's own
# estimate put 26% of the die over what detailed routing fills; with 30% it read -95.6 ps and 5%. The sized
# spine buffers gave most of the gain either way, so M6 and M7 keep 30%.
foreach {layer reserve} {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.3 M7 0.3} {
    set_global_routing_layer_adjustment $layer $reserve
}

set reports $::env(STAGE_DIR)
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/setup_before.rpt

# Repair for the limits only
# On the global routes of trm-place-40 to -42 repair otherwise added 7,800 to 10,000 buffers against coupling on
# the 5,200 to 5,800 nets over the partitions. Their only rows are the spine's and the channels', where they
# pushed the channel repeaters into clumps that the router could not reach.
repair_for_limits_only

# Spine segments over the slew limit
# The spine repeaters' nets stay as placed, so that no bus is cut into short pieces, and repair neither buffers
# them nor sizes their drivers for slew. In trm-route-16 every one of the 524 pins over the slew limit at SS lay
# on such a net, segments of 160 to 210 um between channels with 60 to 68 fF. On its repaired global routes 939 of
# these nets reached 280 ps at a load, and 462 of their drivers were BUFx2 to BUFx5: every repeater is inserted as
# BUFx8, and timing repair had sized them down. Sizing those 939 drivers to BUFx16f took the nets over 320 ps from
# 437 to 145. So the drivers of held nets at 280 ps or more become BUFx16f of the same Vt, in two passes (the
# larger inputs load the segments before them), and are held, so that no later repair sizes them down again. The
# nets still over the limit, which their wire alone keeps there, are then freed for the electrical repair, which
# buffers them before detailed routing; their pieces are held again before setup repair, which would otherwise
# cut them into 64 um lengths. Freeing every held net from 256, 300 or 320 ps on without the sizing (1,614, 662
# and 410 nets, 1,946 to 657 buffers) left 175 to 247 pins over at global route and made the routability check
# fail (166,000 to 262,000 predicted markers around channel 1); sizing alone left 87 over and setup at -39.7 ps
# (trm-place-46 to -48 and -50). The time unit is the kit Liberty's, ps.
set spine_size_slew 280.0
set spine_free_slew 320.0
proc held_spine_nets {block slew} {
    set result {}
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set worst 0.0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {![$iterm isInputSignal]} continue
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
        if {$worst >= $slew} { lappend result [list $net $driver] }
    }
    return $result
}
set spine_sized 0
set spine_sized_insts {}
foreach pass {1 2} {
    foreach entry [held_spine_nets $block $spine_size_slew] {
        set driver [lindex $entry 1]
        if {$driver eq "" || ![regexp {^BUFx(\d+f?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size vt]} continue
        if {$size eq "16f"} continue
        set instance [sta::find_instance [$driver getName]]
        replace_cell $instance BUFx16f_ASAP7_75t_$vt
        lappend spine_sized_insts $instance
        incr spine_sized
    }
    estimate_parasitics -global_routing
}
# The wider cells are legalized before they are held. The channel repeaters stand fixed in their columns, where a
# wider cell can overlap a tap cell, so they are let move for this legalization and then fixed again.
set spine_fixed {}
foreach instance $spine_sized_insts {
    set inst [$block findInst [get_full_name $instance]]
    if {[$inst isFixed]} {
        lappend spine_fixed $inst [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach {inst status} $spine_fixed { $inst setPlacementStatus $status }
foreach instance $spine_sized_insts { set_dont_touch $instance }
estimate_parasitics -global_routing
puts [format "spine repeaters sized to BUFx16f and held: %d with a load slew of %.0f ps or more" $spine_sized $spine_size_slew]
set spine_nets_before [dict create]
foreach net [$block getNets] { dict set spine_nets_before [$net getName] 1 }
set spine_insts_before [dict create]
foreach inst [$block getInsts] { dict set spine_insts_before [$inst getName] 1 }
set spine_freed [lmap entry [held_spine_nets $block $spine_free_slew] { lindex $entry 0 }]
foreach net $spine_freed { unset_dont_touch [sta::find_net [$net getName]] }
puts [format "spine nets freed for electrical repair: %d with a load slew of %.0f ps or more" \
    [llength $spine_freed] $spine_free_slew]

# Repair, with the routes updated where cells changed
# The other spine repeaters may be sized, while their nets stay as placed, so that no bus is cut into short pieces.
global_route -start_incremental
repair_design

# The freed nets and the nets behind the buffers that repair put on them are held again
set spine_held 0
set spine_added 0
set spine_queue $spine_freed
while {[llength $spine_queue]} {
    set net [lindex $spine_queue 0]
    set spine_queue [lrange $spine_queue 1 end]
    set_dont_touch [sta::find_net [$net getName]]
    incr spine_held
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $spine_insts_before [$inst getName]]} continue
        incr spine_added
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {![dict exists $spine_nets_before [[$output getNet] getName]]} { lappend spine_queue [$output getNet] }
        }
    }
}
puts "spine nets held again: $spine_held, behind $spine_added buffers that repair added"
repair_timing -setup -setup_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 12
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Setup again after hold
# Hold repair put two buffers on a valid input whose enable tree repair had just rebuilt as a chain, and left it
# 84 ps short in trm-place-29. A second setup pass sizes and rebuffers around them.
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max -digits 1 > $reports/worst_slack.rpt
report_worst_slack -min -digits 1 >> $reports/worst_slack.rpt
report_tns -digits 1 >> $reports/worst_slack.rpt
report_design_area > $reports/area.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Routability of the repaired layout, on a copy routed without timing
routability_check $reports/routability.rpt

write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def
write_guides $reports/route.guide
