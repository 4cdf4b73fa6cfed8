# Top timing ECO on the routed database, on extracted wires
#
# Setup, hold and the slew and load limits are repaired on extracted wires; the changed nets are routed again and
# extracted, in rounds, and a round that leaves timing worse is taken back. The router also works off the markers
# that the detailed route left.

source $::env(FLOW_DIR)/corner_views.tcl
source $::env(PNR_HOOKS)
source $::env(PNR_ECO_HOOKS)
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_wire_values
estimate_like_extraction $platform/rcx_patterns.rules

set reports $::env(STAGE_DIR)
extract_for_timing_despite_faults $platform/rcx_patterns.rules
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Held spine nets over the slew limit
# The spine repeaters' nets are held (spine_repeaters.tcl, route_global.tcl), so repair leaves them. After the
# global-route stage had sized and buffered the slowest, trm-route-17 still left 332 pins over the limit after
# this stage and 380 at sign-off, every one on a held net, where the global routes had shown 46. So the held nets
# with a load at the threshold or more on the extracted wires are freed here, and the repair on the routes, which
# keeps 5% of each slew limit in hand, buffers and sizes them; a second pass from a lower threshold takes those
# that the first pass's wires pushed over. On trm-route-17's detailed route the first pass freed 424 nets at
# 300 ps and took the pins at or over a limit from 412 to 39 (19 past it), and the second freed 855 at 250 ps
# and took them to none in eight rounds, with setup +8.8 ps, hold +12.2 ps and no router marker (trm-route-19).
# Sign-off's own extraction still found 23 pins over at SS there, against 380 in trm-route-17, on nets where it
# reads up to 1.8 times this stage's slew. The time unit is the kit Liberty's, ps.
proc free_slow_held_nets {block slew} {
    set freed 0
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst >= $slew} {
            unset_dont_touch [sta::find_net [$net getName]]
            incr freed
        }
    }
    puts [format "eco: %d held nets with a load at %.0f ps or more freed for repair" $freed $slew]
}

# Held nets on failing setup paths
# A held net keeps its driver's size through repair, and the repeaters that the placement stage sized down stay
# weak where the routes came out long: on the global routes of the RTL after 24e096d a BUFx3 spine entry repeater
# drove 47 fF on the path from the mid return station's retire error flags to the configuration's retire counters,
# -84.3 ps at SS, with every load under the slew threshold below. So the held nets on paths under the repair's setup
# margin are freed too.
proc free_held_nets_on_failing_paths {block margin} {
    set freed [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            set net_name [get_full_name [get_nets -quiet -of_objects $pin]]
            if {$net_name eq "" || [dict exists $freed $net_name]} continue
            set net [$block findNet $net_name]
            if {$net eq "NULL" || ![$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            unset_dont_touch [sta::find_net $net_name]
            dict set freed $net_name 1
        }
    }
    puts [format "eco: %d held nets on paths under %.0f ps of setup freed for repair" [dict size $freed] $margin]
}

# Hold repair may use the kit's delay cells, as in the earlier stages. The routes have no wall-clock limit, which
# would let the machine's speed decide the rounds and so the layout.
set block [ord::get_db_block]
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
foreach free_slew {300.0 250.0} {
    extract_for_timing_despite_faults $platform/rcx_patterns.rules
    free_slow_held_nets $block $free_slew
    free_held_nets_on_failing_paths $block 5.0
    repair_on_routes_with_slew_margin $platform/rcx_patterns.rules 5 5 5 [list \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $reports/eco_drc.rpt \
        -verbose 1]
}
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def

# Timing on the final wires of the stage
extract_for_timing_despite_faults $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
