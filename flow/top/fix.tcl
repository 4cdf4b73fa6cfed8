# Top last-violation ECO on the routed database
#
# The timing ECO leaves a few endpoints within some picoseconds of the clock by its own extraction, which
# sign-off reads up to 8 ps slower (trm-route-5: +5.8 ps of setup and +3.9 ps of hold here, -2.6 ps and -1.7 ps
# at sign-off). Endpoints under those margins get one sizing pass for setup and a delay cell for hold; only the
# new and resized cells move, and only their nets are routed again.

source $::env(FLOW_DIR)/corner_views.tcl
source $::env(PNR_HOOKS)
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_wire_values
estimate_like_extraction $platform/rcx_patterns.rules

set reports $::env(STAGE_DIR)
set block [ord::get_db_block]
extract_for_timing_despite_faults $platform/rcx_patterns.rules
puts "fix: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set setup_margin 10.0
set hold_margin 6.0
set delay_cell HB1xp67_ASAP7_75t_R
# Setup slack that a delay cell needs at its endpoint, about its delay at SS
set hold_room 25.0

# Cells and connections before the edits
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set pins_before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
unset_dont_use $delay_cell

# Setup: sizing alone, so that no net is cut and rerouted far
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Hold: a delay cell on each hold path under the margin, at the pin nearest the endpoint whose own setup slack
# has room for it. At the endpoint itself that can be too little: in trm-route-5 the short path into
# u_control.u_fence.descriptor_count[2] entered an adder at a pin with 110 ps of setup slack, where the
# endpoint had 7.5 ps.
set hold_fixed 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -slack_max $hold_margin] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set chosen ""
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} continue
        set setup_path [lindex [find_timing_paths -through $pin -path_delay max] 0]
        if {$setup_path ne "" && [get_property $setup_path slack] >= $hold_room} {
            set chosen $pin
            break
        }
    }
    if {$chosen eq ""} {
        puts "fix: hold at $endpoint left, no pin on its path has $hold_room ps of setup slack"
        continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [list $chosen] -buffer_name hold_fix -net_name hold_fix
    incr hold_fixed
    puts "fix: delay cell at [get_full_name $chosen] for $endpoint, hold slack [format %.1f [get_property $path_end slack]] ps"
}

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed or moved are routed again
set changed [dict create]
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed $name 1 }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "fix: $hold_fixed delay cells, [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added,\
    [dict size $changed] nets to route again"
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/fix_drc.rpt \
    -verbose 1

write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def

extract_for_timing_despite_faults $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
puts "fix: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
