# Top timing ECO on the routed database, on extracted wires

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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells and pins before the repair
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin 5
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Only new and resized cells move
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Nets whose pins changed or moved, and the nets of the router's markers, are routed again
set changed [dict create]
dict for {name pins} [net_pins] {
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
set marker_nets [dict create]
set markers [open $::env(ROUTED_DRC)]
foreach line [split [read $markers] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
            dict set changed $name 1
            dict set marker_nets $name 1
        }
    }
}
close $markers
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added,\
    [dict size $changed] nets to route again, [dict size $marker_nets] of them at markers"
global_route -end_incremental

set first_nets {}
if {[dict size $marker_nets]} { set first_nets [list -first_nets [dict keys $marker_nets]] }
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -droute_time_limit 600 \
    {*}$first_nets \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1

write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def

# Timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
