# Top last-violation ECO on the routed database
#
# The timing ECO leaves a few endpoints within some picoseconds of the clock by its own extraction, which
# sign-off reads up to 8 ps slower (trm-route-5: +5.8 ps of setup and +3.9 ps of hold here, -2.6 ps and -1.7 ps
# at sign-off). Endpoints under those margins get one sizing pass for setup and a delay cell for hold; only the
# new and resized cells move, and only their nets are routed again.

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

# Inputs that meet logic again
# The tree stage puts two delay cells or a held buffer at every input, but its setup repair can take the delay
# cells out: in closure-5 cluster0_req_opcode[0] and [2] met an AND and an AO21 from the tree stage on. Such an
# input gets a held buffer here, as the tree stage gives one.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
    puts "fix: $name met logic, given a buffer"
}
puts "fix: $port_buffers inputs given a buffer"

# Slew on OpenRCX's parasitics
# From here the timer reads the parasitics of OpenRCX (rcx.tcl), which read long straight runs slower than the
# layout tool's extraction, as sign-off does. On trm-route-19 sign-off found 23 pins over the slew limit at SS
# that the earlier stages, on their own extraction, did not see, of three kinds:
# - spine nets whose single long run OpenRCX reads up to 1.33 times slower (spine_repeater9786/A: 279.8 ps
#   against 372.5 ps); their loads over the threshold below get a repeater;
# - the partitions' bank_id pins, tied to constants: one tie cell of each value fed all eight partitions through
#   a buffer tree that crossed the die (372.0 ps at u_bank3/bank_id[1]). The timer gives constant nets no slew, so
#   no repair saw them; the tree's buffers are made BUFx16f;
# - the buffer tree of scan_en (329.9 ps at load_slew10348/A), which both modes hold constant by case analysis;
#   the case analysis of the scan ports is lifted for the repair and set again, as the functional constraints have
#   it, after it.
# The threshold keeps 20 ps of the 320 ps limit in hand, for the nets that the router touches again.
read_spef $::env(RCX_SPEF)
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_rcx_before.rpt

proc tie_tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [get_property [lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0] is_buffer]} {
            lappend found $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[tie_tree_buffers [$out getNet]]
                }
            }
        }
    }
    return $found
}
set tie_buffers {}
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend tie_nets [[$iterm getNet] getName]
            lappend tie_buffers {*}[tie_tree_buffers [$iterm getNet]]
        }
    }
}
# The tree's buffers become BUFx16f, so that only the wire is left to slow the edge at the tied pins; on the flow's
# extraction, which gives the trees' drivers no slew, the tied pins of trm-route-19 read 226 ps at most. Tie cells of
# their own at each tied pin were tried first: sign-off's OpenRCX extraction then left 143 of their 148 nets
# without a connection to the load (the parasitics check of trm-route-20's whole sign-off).
set tie_sized 0
foreach inst $tie_buffers {
    if {[[$inst getMaster] getName] eq "BUFx16f_ASAP7_75t_R"} continue
    replace_cell [get_cells [$inst getName]] BUFx16f_ASAP7_75t_R
    incr tie_sized
}
puts "fix: $tie_sized of the [llength $tie_buffers] buffers on the nets of [llength $tie_nets] tie cells made BUFx16f"

# Loads over the threshold get a repeater of their driver's size halfway along the driver-to-load path, down the
# spine first, where the longer leg runs; where a net has several such loads, one repeater drives them all, halfway
# to their centre. repair_design, given these nets, chose small buffers and made their drivers smaller, which cost
# 82 ps of setup after routing on trm-route-19's ECO database, and 39 ps when it had only the unheld nets. The case
# analysis of the scan ports is lifted meanwhile, so that the timer gives scan_en's tree its slew.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc split_slow_loads {block split_slew} {
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    set scan_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $scan_ports
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set slow {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set slew [get_property [sta::find_pin $name] slew_max]
                if {$slew >= $split_slew} {
                    lappend slow $iterm
                    set worst [expr {max($worst, $slew)}]
                }
            }
        }
        if {$driver eq "" || ![llength $slow]} continue
        lassign [pin_centre $driver] xd yd
        set xl 0.0
        set yl 0.0
        foreach iterm $slow {
            lassign [pin_centre $iterm] x y
            set xl [expr {$xl + $x / [llength $slow]}]
            set yl [expr {$yl + $y / [llength $slow]}]
        }
        set half [expr {(abs($xl - $xd) + abs($yl - $yd)) / 2.0}]
        if {abs($yl - $yd) >= $half} {
            set x $xd
            set y [expr {$yd + ($yl > $yd ? $half : -$half)}]
        } else {
            set x [expr {$xd + ($xl > $xd ? 1 : -1) * ($half - abs($yl - $yd))}]
            set y $yl
        }
        # The repeater is a BUFx12f, or the driver's own size where that is larger. In trm-route-20's third try
        # repeaters of the driver's size left a BUFx10 driving half a spine run, and a delay cell that the timing
        # ECO had left as a spine launch drove 25.5 fF, over its 23.0 fF limit.
        set master [[[$driver getInst] getMaster] getName]
        if {![string match {BUFx16f_*} $master] && ![string match {BUFx24_*} $master]} { set master BUFx12f_ASAP7_75t_R }
        # Held nets and load cells keep their place and size; only the net in front of the loads changes
        set held [$net isDoNotTouch]
        if {$held} { unset_dont_touch [sta::find_net [$net getName]] }
        set held_cells {}
        set held_names [lmap iterm $slow { if {![[$iterm getInst] isDoNotTouch]} continue; [$iterm getInst] getName }]
        if {[llength $held_names]} {
            set held_cells [get_cells $held_names]
            unset_dont_touch $held_cells
        }
        set load_names [lmap iterm $slow { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        set repeater [insert_buffer -buffer_cell $master -load_pins $load_names \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name slew_split -net_name slew_split]
        if {[llength $held_cells]} { set_dont_touch $held_cells }
        if {[catch {get_full_name $repeater} repeater_name]} { set repeater_name [$repeater getName] }
        # The two nets may take any layer: held to M6 and M7 as the spine's nets are, the driver's side of
        # spine_bus9880 in the spine at 190 to 250 um found no room there and was routed as 5.8 kohm and 75 fF
        # between pins 40 um apart, 0.568 ns at its repeater at sign-off (trm-route-20's sixth try)
        set repeater_inst [$block findInst $repeater_name]
        free_nets_of_layers [list $net [[$repeater_inst findITerm Y] getNet]]
        if {$held} {
            foreach iterm [[$block findInst $repeater_name] getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { set_dont_touch [sta::find_net [[$iterm getNet] getName]] }
            }
        }
        incr split
        puts [format "fix: %s and %d more load(s) at up to %.1f ps: %s put halfway, at (%.1f, %.1f)" [lindex $load_names 0] \
            [expr {[llength $load_names] - 1}] $worst $master [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    # As the functional constraints have it
    set_case_analysis 0 $scan_ports
    puts "fix: $split nets split by a repeater"
    return $split
}
split_slow_loads $block 300.0

# Partitions clocked early against their boundary registers get a buffer in front of their clock pin
source $::env(FLOW_DIR)/partition_clock.tcl
puts "fix: [delay_partition_clocks $block $::env(BANK_VIEWS)] buffers in front of partition clock pins"

# Clock of early registers
# A register's clock can come late by one buffer in front of its leaf, where the paths that it launches have the
# room: about 20 ps at SS.
set late_clock_cell BUFx12f_ASAP7_75t_L
set late_clock_room 35.0
proc leaf_registers {block names} {
    set leaves [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend leaves [[$iterm getNet] getName] [sta::find_pin "$name/CLK"]
    }
    return $leaves
}
proc delay_leaf {block name pins why} {
    global late_clock_cell late_clock_room
    set path [lindex [find_timing_paths -from $pins -path_delay max] 0]
    set slack [expr {$path eq "" ? 1e3 : [get_property $path slack]}]
    if {$slack < $late_clock_room} {
        puts [format "fix: leaf %s (%s) left, its registers have %.1f ps of setup" $name $why $slack]
        return 0
    }
    set buffer [insert_buffer -buffer_cell $late_clock_cell -load_pins $pins -buffer_name late_clock -net_name late_clock]
    set_dont_touch $buffer
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    return 1
}

# The clock arrival check holds every top register at a partition pin within 50 ps of the mean arrival of the
# partition's registers, which is the pin's arrival plus the insertion of the partition's timing view. In
# trm-route-22 the routed tree reached the clock pins of pairs 1 and 2 about 35 ps after those of pairs 3 and 4, so
# the south request station's registers saw the edge 22 to 54 ps before bank 0's registers at SS, while the near
# return station's registers saw it up to 50 ps after them. A leaf of the station with a register more than 45 ps
# ahead of the partitions' mean gets the buffer.
proc partition_insertion {lib} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> insertion]} {
        error "no max_clock_tree_path in $lib"
    }
    return $insertion
}
set insertion [partition_insertion $::env(BANK_VIEWS)/trm_bank_ss.lib]
set latest_pin 0.0
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set latest_pin [expr {max($latest_pin, [get_property [get_pins $bank/clk] arrival_max_rise])}]
}
set early_limit [expr {$latest_pin + $insertion - 45.0}]
set station [lmap inst [$block getInsts] {
    if {![string match u_south_request_station.* [$inst getName]]} continue
    $inst getName
}]
set leaves [leaf_registers $block $station]
set moved 0
dict for {name pins} $leaves {
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    if {$earliest >= $early_limit} continue
    incr moved [delay_leaf $block $name $pins "south station, [format %.1f [expr {$early_limit - $earliest}]] ps early"]
}
puts [format "fix: %d of %d south station leaves given a buffer, partition pins at %.1f ps, insertion %.1f ps" \
    $moved [dict size $leaves] $latest_pin $insertion]

# The port budgets count from the mean register arrival, and flat timing takes that mean over the partitions'
# registers too, later than the top's own. In trm-route-23 the registers that take the front end's words
# and frontend_out_ready, on a leaf at the root that reaches them about 150 ps before the mean at SS, missed by up to
# 4.3 ps there. A leaf with a register whose path from an input port has under 25 ps of setup in flat timing, by the
# estimate of flat_reference_shift (flow/top/partition_clock.tcl), gets the buffer.
set input_shift [flat_reference_shift $::env(BANK_VIEWS) frontend_in_valid]
set input_room [expr {25.0 + max(0.0, $input_shift)}]
puts [format "fix: input port paths %+.1f ps in flat timing, leaves under %.1f ps here" [expr {-$input_shift}] $input_room]
set endpoints {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $input_room] {
    set pin [get_property $path_end endpoint]
    lappend endpoints [get_full_name [get_cells -of_objects $pin]]
}
set leaves [leaf_registers $block [lsort -unique $endpoints]]
set moved 0
dict for {name pins} $leaves {
    incr moved [delay_leaf $block $name $pins "input port paths under [format %.1f $input_room] ps"]
}
puts "fix: $moved of [dict size $leaves] leaves of registers on input port paths under [format %.1f $input_room] ps given a buffer"

# Repairs on the timer's present parasitics, then only the new and resized cells move and only the nets whose pins
# changed or moved are routed again
proc repair_and_route {block cells_before pins_before drc_report} {
    global setup_margin hold_margin delay_cell hold_room input_shift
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
        # A path from an input port has the shift of the port budgets' reference less setup in flat timing
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} continue
            set setup_path [lindex [find_timing_paths -through $pin -path_delay max] 0]
            if {$setup_path eq "" || [get_property $setup_path slack] < $hold_room} continue
            set port_path [lindex [find_timing_paths -from [all_inputs] -through $pin -path_delay max] 0]
            if {$port_path ne "" && [get_property $port_path slack] - max(0.0, $input_shift) < $hold_room} continue
            set chosen $pin
            break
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
        -output_drc $drc_report \
        -verbose 1
}
repair_and_route $block $cells_before $pins_before $reports/fix_round1_drc.rpt

# Further rounds on OpenRCX's parasitics of the last round's routes
# A round's routes change the couplings of their neighbours, and its repeaters' timing was estimated: in
# trm-route-20's third try, sign-off then found 4 pins over the slew limit at SS on nets that the round had not
# touched, and a setup miss of 0.4 ps through one of its repeaters; after a second round, one pin (0.467 ns, on the
# detoured net named in split_slow_loads) and setup +0.1 ps. So the routed
# result is extracted by OpenRCX again, and the split, the sizing and the delay cells run once more on it, until a
# round finds no load over the threshold and setup at the margin below, three rounds after the first at most.
proc slow_loads {block split_slew} {
    set scan_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $scan_ports
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[get_property [sta::find_pin $name] slew_max] >= $split_slew} { incr count }
        }
    }
    set_case_analysis 0 $scan_ports
    return $count
}
set round_setup_margin 3.0
set last_drc $reports/fix_round1_drc.rpt
for {set round 2} {$round <= 4} {incr round} {
    write_def $reports/round[expr {$round - 1}].def
    set ::env(RCX_DEF) $reports/round[expr {$round - 1}].def
    set ::env(RCX_SPEF) $reports/rcx_round$round.spef
    exec openroad -exit -no_init $::env(FLOW_DIR)/rcx.tcl > $reports/rcx_round$round.log 2>@1
    read_spef $reports/rcx_round$round.spef
    set slow [slow_loads $block 300.0]
    set wns [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    puts [format "fix: round %d on OpenRCX's parasitics: %d loads at 300 ps or more, setup %.1f ps" $round $slow $wns]
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators > $reports/electrical_rcx_round$round.rpt
    if {$slow == 0 && $wns >= $round_setup_margin} break
    set pins_before [net_pins $block]
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    split_slow_loads $block 300.0
    set last_drc $reports/fix_round${round}_drc.rpt
    repair_and_route $block $cells_before $pins_before $last_drc
}
# The router's report of the last routed round is the stage's
file copy -force $last_drc $reports/fix_drc.rpt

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
