# Top clock tree, then repair at the slow and fast corners

source $::env(FLOW_DIR)/corner_views.tcl
source $::env(FLOW_DIR)/spine_nets.tcl
source $::env(PNR_HOOKS)
read_db $::env(PLACED_ODB)
read_mode_constraints
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(STAGE_DIR)
keep_nets_on_layers [nets_leaving_spine $block [spine_nets $block 50]] M6-M7

# Record-table SRAMs off the tree
# The tree builder would put them on a macro tree of their own, clocked well ahead of the registers that drive
# their inputs. They are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# Station clock gates at the middle of their registers
# A clock gate of a channel station clocks registers that follow the pins of their partitions along about 60 um of
# the spine. Placed by its enable logic, the near station's gate of lane 2 stood 12 um west of the
# spine in the first global route of this floorplan, and the route of its net to the tree below it held 56 fF, so
# that its registers saw the edge up to 150 ps after the gate. Each gate goes to the middle of its registers
# before the tree is built.
set dbu [$block getDefUnits]
set station_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![string match u_near_return_station.* $name] && ![string match u_mid_request_station.* $name] &&
        ![string match u_mid_return_station.* $name]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
    incr station_gates
}
puts "cts: $station_gates station clock gates moved to the middle of their registers"

# Leaves behind clock gates
# The tree builder builds a tree behind a clock gate with many flops, but leaves a gate with a few dozen whole
# however far they spread. In trm-route-7 a read gate 40 um from its 19 flops gave 72 ps at TT on routed wire.
# Where such a gate (at most 32 loads) spreads over more than 20 um, its loads are split into groups of at most
# 16 within 15 um, each behind a buffer at its centre, before the tree is built, so that the tree balances them
# with the rest.
proc load_groups {loads dbu} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= 16 && $width + $height <= 15 * $dbu} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $dbu] [load_groups [lrange $sorted $half end] $dbu]
}
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    if {[llength $loads] < 2 || [llength $loads] > 32} continue
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread <= 20 * $dbu} continue
    foreach group [load_groups $loads $dbu] {
        set count [expr {[llength $group] * double($dbu)}]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / $count}]
        set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins [lmap load $group { lindex $load 0 }]] \
            -location [list $x $y] -buffer_name gate_leaf_buffer -net_name gate_leaf]
        set_dont_touch $buffer
        incr gate_buffers
    }
}
puts "cts: $gate_buffers buffers behind clock gates"
detailed_placement

# Tree
# The partitions' clock pins are sinks with the insertion delay of their timing model, so the tree reaches them
# well ahead of the top's own flops. LVT buffers as in the partition.
# Routed leaves came out with about twice the resistance of their estimates, so leaves hold at most 16 sinks
# within 15 um, no tree wire runs more than 60 um between two cells, and the tree aims at 45 ps at SS.
# The partitions cover most of the core, so the tree builder would give every level above the registers a wide
# rule. In the spine beside channel 1 the wide nets behind the station gates then detoured at global route, and
# the registers of the near station saw the edge up to 120 ps apart. Only the upper half of the tree takes the rule.
set tree_skew 30
set tree_slew 45
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 15 \
    -distance_between_buffers 60 \
    -apply_ndr half \
    {*}[tree_limit_options $tree_skew $tree_slew]

# SRAM clocks
# Each SRAM takes a buffer of its own on the net that feeds the leaf buffer of the nearest free-running register,
# so it sees the edge about when that register does, a buffer level ahead of the registers behind clock gates.
# A register is free-running when the buffers above its clock pin lead back to the clock port without a clock
# gate. After the SRAMs moved up against pair 1 (trm-route-5), the nearest registers were those of port fronts
# behind their entry gates, and the SRAMs would have been clocked only while those gates were open.
proc free_running {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
set leaf_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {![free_running [$clock_pin getNet]]} continue
    set leaf_driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
    set feed [[$leaf_driver findITerm A] getNet]
    lassign [$inst getLocation] x y
    lappend leaf_nets [list $feed $x $y [$inst getName]]
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach entry $leaf_nets {
        lassign $entry net x y name
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_name $name
            set best_distance $distance
        }
    }
    # Buffer and net get different names, because a netlist reader refuses a cell named like a wire.
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$sram getBBox]
    $buffer setLocation [expr {[$box xMin] - 2000 - [$buffer_master getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "cts: [$sram getName] clocked from [$best getName], beside [format %.1f [expr {$best_distance / 1000.0}]] um to $best_name"
    incr index
}

# Partition clock buffers
# The tree builder balances a partition clock pin with the longest clock path of the partition's model (about
# 380 ps at SS), while the partition's registers see the edge about 330 ps after the pin on average. The top's
# registers at the partition pins thus came out 11 to 54 ps after the partition's mean (trm-route-7). A buffer in
# front of each pin, added once the tree stands, moves the partition later by its delay. It is kept through repair.
set partition_buffer_master BUFx4_ASAP7_75t_L
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trm_bank"} continue
    set buffer [insert_buffer -buffer_cell $partition_buffer_master -load_pins [get_pins [$inst getName]/clk] \
        -buffer_name partition_clock_buffer -net_name partition_clock]
    set_dont_touch $buffer
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
}
global_connect
detailed_placement

# Constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cells at the data inputs
# The inputs are timed against a register about 450 ps (FF) to 700 ps (SS) down the tree, and 5% OCV on that
# insertion costs each of them 50 to 70 ps of hold. Two delay cells at each data input cover that once for the
# three queue entries behind the pin, where hold repair padded every entry on its own and took over 7,000 cells.
# The valid and ready inputs feed the queue enables through logic and are left to hold repair.
set delay_cell HB4xp67_ASAP7_75t_R
set data_inputs [get_ports {cluster*_req_opcode* cluster*_req_operand* cluster*_req_tag* cluster*_req_data*
    frontend_in_data*}]
foreach port $data_inputs {
    foreach step {1 2} {
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $port]
    }
}
puts "cts: [llength $data_inputs] data inputs with two delay cells each"

# A buffer at every other input that meets logic
# The valid and ready inputs, scan_mode and the scan inputs of the top's chains went straight into gates or
# flops in trm-route-4, where the specification wants a buffer at each port. The buffer is kept through repair,
# which could otherwise take it out again.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
}
puts "cts: $port_buffers inputs given a buffer"
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/skew.rpt
foreach bank {u_bank0 u_bank7} {
    report_checks -from [get_pins $bank/clk] -path_delay max -format full_clock_expanded -digits 1 > $reports/launch_$bank.rpt
}
report_checks -path_delay max -digits 1 -format full_clock_expanded > $reports/setup_before.rpt
report_checks -path_delay min -digits 1 -format full_clock_expanded > $reports/hold_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair at both corners
# Hold is repaired 15 ps past the 8 ps uncertainty, for the step from placement estimates to extracted wires.
repair_design
repair_timing -setup -setup_margin 20

# Delay cells for hold
# The inputs are timed against a register about 450 ps (FF) to 700 ps (SS) down the tree, and 5% OCV on that
# insertion costs every input about 60 ps of hold. Padded with plain buffers that took over 10,000 cells, so the
# kit's delay cells, barred with the other fractional drives, are let into hold repair.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 15
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_clock_skew -digits 1 >> $reports/skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max -digits 1 > $reports/worst_slack.rpt
report_worst_slack -min -digits 1 >> $reports/worst_slack.rpt
report_tns -digits 1 >> $reports/worst_slack.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

# Station registers against their partitions' clock pins
# The clock-arrival check holds every top register at a partition pin within 50 ps of that partition's mean on the
# final layout. The stations in channels 1 and 2 stand among their partitions, far up the tree, so their arrivals
# and those of the partition clock pins are written here for each corner's bound (late at SS, early at FF).
set handle [open $reports/station_clock.rpt w]
puts $handle [format "%-22s %-6s %9s %19s %21s %19s" station corner registers "registers (ps)" "partition pins (ps)" "difference (ps)"]
foreach {station pattern banks} {
    near_return u_near_return_station.* {0 1 2 3}
    mid_request u_mid_request_station.* {4 5 6 7}
    mid_return u_mid_return_station.* {4 5 6 7}
} {
    set clock_pins [get_pins -of_objects [get_cells $pattern -filter "is_sequential == 1"] -filter "is_register_clock == 1"]
    foreach {property corner} {arrival_max_rise SS arrival_min_rise FF} {
        set times [lmap pin $clock_pins { get_property $pin $property }]
        set partition_times [lmap bank $banks { get_property [get_pins u_bank$bank/clk] $property }]
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        set first [tcl::mathfunc::min {*}$partition_times]
        set last [tcl::mathfunc::max {*}$partition_times]
        puts $handle [format "%-22s %-6s %9d %8.1f to %7.1f %9.1f to %8.1f %8.1f to %7.1f" $station $corner \
            [llength $times] $early $late $first $last [expr {$early - $last}] [expr {$late - $first}]]
    }
}
close $handle

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def
