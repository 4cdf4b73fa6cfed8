# trm_bank timing ECO on the routed partition, on extracted wires

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
source $::env(PNR_HOOKS)
read_db $build/droute.odb
set ::clock_tree_built 1
read_sdc constraints/bank.sdc
set_propagated_clock [all_clocks]
source flow/bank/rc.tcl
estimate_like_extraction $platform/rcx_patterns.rules

# The repairs before routing see wires through global-route estimates,
# which put up to three times the extracted load on some nets and shift
# clock arrivals by tens of picoseconds. The last hold and setup misses are
# therefore repaired here, on wires extracted from the routed layout, and
# only the nets that the repair touches are routed again.
extract_for_timing $platform/rcx_patterns.rules
file mkdir $build/reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# State before the repair
set block [ord::get_db_block]
proc pin_lists {} {
    set lists [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set lists [$net getName] [lsort $pins]
    }
    return $lists
}
set pins_before [pin_lists]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Port buffers, once more
# Sign-off asks for a buffer at every port that switches, and a register is
# no buffer. The clock tree stage buffers the ports that meet logic; those
# that meet only registers are left to the hold repair, which put a buffer
# in front of all of them but scan_in[1] in bank-route-10, where the port
# met a scan input directly. Any port that still meets, or is driven by,
# something other than a buffer gets one here, and the net between pin and
# buffer is kept from later repair.
proc is_buffer_or_block {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match BUF* [$master getName]] || [string match HB* [$master getName]]}
}
set eco_port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set input [expr {[$port getIoType] eq "INPUT"}]
    set needed 0
    foreach iterm [$net getITerms] {
        # An input's loads, an output's driver
        if {$input != [$iterm isOutputSignal] && ![is_buffer_or_block [$iterm getInst]]} { set needed 1 }
    }
    if {!$needed} continue
    set name [$net getName]
    if {$input} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $name]
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$port getName]]
    }
    set_dont_touch [get_nets [[$port getNet] getName]]
    puts "eco: port buffer at [$port getName]"
    incr eco_port_buffers
}
puts "eco: $eco_port_buffers port buffers"

# New and resized cells find legal places; the others stay locked.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets whose pins changed, moved or were resized lose their wires.
set pins_after [pin_lists]
set changed [dict create]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
# Nets of markers that detailed routing left are routed afresh too, and
# first, so that the nets around them give way.
set marker_nets [dict create]
set markers [open $build/reports/droute_drc.rpt]
foreach line [split [read $markers] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
        foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
            dict set changed $name 1
            dict set marker_nets $name 1
        }
    }
}
close $markers

set rerouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $rerouted nets to route again"
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M5 \
    {*}[route_first_options [dict keys $marker_nets]] \
    -output_drc $build/reports/eco_drc.rpt \
    -verbose 1

# Timing on the new wires
extract_for_timing $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/eco_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/eco.odb
write_def $build/eco.def
