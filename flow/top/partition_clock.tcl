# Clock of partitions whose boundary registers see the edge late
#
# The clock arrival check holds every top register at a partition's pins within 50 ps of the mean arrival of the
# partition's own registers at SS, midway between early and late. The tree builder pads the top's leaves to the
# partitions' pins plus the insertion of their timing view, and the pads come out unequal: in trm-route-25 the tree
# reached the clock pins of pairs 3 and 4 about 45 ps after those of pairs 1 and 2, and the mid return station's
# registers, behind their lane gates, saw the edge up to 60.5 ps after bank 6's registers (flat timing, SS).
# A partition whose boundary registers come later than that by this session's estimate gets a buffer in front of its
# clock pin, of the drive that brings them within the limit below.
#
# The estimate repeats the check's selection: the top registers in the fan-in of the partition's input pins and in
# the fan-out of its output pins, clock gates and SRAMs left out. The partition's mean is the arrival at its clock
# pin plus the mean insertion of its registers, which the partition's view session writes beside the timing view.
# On trm-route-25's timing-ECO database and OpenRCX's parasitics the estimate read 6 to 11 ps later than flat
# timing of the final layout (71.2 against 60.5 ps at bank 6): 5 ps on the top's wires before the final stage and
# 6 ps of mean insertion on the partition's own extraction. The late limit of 50 ps keeps that in hand; the early
# limit keeps the other side of the window.
#
# A later clock at a partition costs the paths that the partition launches the same delay, and gives the paths into
# it as much hold less. The buffer is kept only while both keep the room below at SS and FF. The setup repair that
# follows sizes the launched paths to its own margin, and this session, on the timing-ECO database, reads them short of
# the final layout (trm-route-25: 32.0 ps here against 47.4 ps on the final layout for bank 6's worst launched path).
# With no room below zero, closure-4 left banks 1 and 2 at +50.3 and +59.6 ps in the clock arrival check; with
# -10 ps the same database gave +42.6 ps at most, and sign-off's setup +15.3 ps after the repair (runs/closure_4.rst).

set partition_late_limit 50.0
set partition_early_limit -40.0
set partition_setup_room -10.0
set partition_hold_room 15.0
# Strongest first: the delay that a cell adds grows down the list
set partition_clock_cells {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set partition_clock_buffers_most 2

# Arrival of the rising clock edge at a pin in one scene, midway between early and late, in ps
proc scene_clock_arrival {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach min_max {min max} {
        set iterator [$vertex path_iterator rise $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {[lindex [$path tag] 1] eq $scene} { dict set found $min_max [$path arrival] }
        }
        $iterator finish
    }
    if {[dict size $found] != 2} { error "no $scene clock arrival at [get_full_name $pin]" }
    return [expr {([dict get $found min] + [dict get $found max]) / 2e-12}]
}

# Clock pins of the top registers at a partition's pins, as the clock arrival check selects them
proc boundary_clock_pins {bank} {
    set ins [get_pins -filter "direction == input" $bank/*]
    set ins [lsearch -all -inline -not -exact $ins [get_pins $bank/clk]]
    set starts [get_fanin -to $ins -flat -startpoints_only]
    set ends [get_fanout -from [get_pins -filter "direction == output" $bank/*] -flat -endpoints_only]
    set clock_pins [dict create]
    foreach pin [concat $starts $ends] {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$clock_pin ne ""} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
    }
    if {![dict size $clock_pins]} { error "no top register found at the pins of $bank" }
    return [dict values $clock_pins]
}

# Least and most offset of the boundary registers from the partition's mean, and the room of its paths, in ps
proc partition_clock_state {bank clock_pins insertion} {
    set mean [expr {[scene_clock_arrival [get_pins $bank/clk] SS] + $insertion}]
    set offsets [lmap pin $clock_pins { expr {[scene_clock_arrival $pin SS] - $mean} }]
    set ins [get_pins -filter "direction == input" $bank/*]
    set ins [lsearch -all -inline -not -exact $ins [get_pins $bank/clk]]
    set launch [lindex [find_timing_paths -from [get_pins $bank/clk] -path_delay max -corner SS] 0]
    set capture [lindex [find_timing_paths -to $ins -path_delay min -corner FF] 0]
    set setup [expr {$launch eq "" ? 1e3 : [get_property $launch slack]}]
    set hold [expr {$capture eq "" ? 1e3 : [get_property $capture slack]}]
    return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $setup $hold]
}

proc partition_clock_fits {state} {
    global partition_early_limit partition_setup_room partition_hold_room
    lassign $state low high setup hold
    expr {$low >= $partition_early_limit && $setup >= $partition_setup_room && $hold >= $partition_hold_room}
}

proc format_clock_state {state} {
    lassign $state low high setup hold
    format "boundary registers %+.1f to %+.1f ps from the mean, launched setup %.1f ps at SS, hold at the inputs %.1f ps at FF" \
        $low $high $setup $hold
}

proc delay_partition_clocks {block views} {
    global partition_late_limit partition_clock_cells partition_clock_buffers_most
    set insertion [view_value $views mean]
    set added 0
    foreach bank [lsort [lmap inst [get_cells u_bank*] { get_full_name $inst }]] {
        set clock_pins [boundary_clock_pins $bank]
        set state [partition_clock_state $bank $clock_pins $insertion]
        puts "fix: $bank, [llength $clock_pins] registers: [format_clock_state $state]"
        for {set count 0} {[lindex $state 1] > $partition_late_limit && $count < $partition_clock_buffers_most} {incr count} {
            # The new buffer stands where the pin's driver stands and drives only the pin
            set pin_net [[[$block findInst $bank] findITerm clk] getNet]
            set driver ""
            foreach iterm [$pin_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { error "no driver of the clock pin of $bank" }
            lassign [$driver getLocation] x y
            set dbu [$block getDefUnits]
            set buffer [insert_buffer -buffer_cell [lindex $partition_clock_cells 0] -load_pins [get_pins $bank/clk] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name partition_late_clock -net_name partition_late_clock]
            set chosen ""
            foreach cell $partition_clock_cells {
                replace_cell $buffer $cell
                set trial [partition_clock_state $bank $clock_pins $insertion]
                if {![partition_clock_fits $trial]} break
                set chosen $cell
                set chosen_state $trial
                if {[lindex $trial 1] <= $partition_late_limit} break
            }
            if {$chosen eq ""} {
                puts "fix: $bank left at [format_clock_state $state]; a buffer would give [format_clock_state $trial]"
                remove_buffers $buffer
                break
            }
            replace_cell $buffer $chosen
            set_dont_touch $buffer
            [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
            set state $chosen_state
            incr added
            puts "fix: $bank clock pin behind $chosen: [format_clock_state $state]"
        }
    }
    return $added
}

# Port budgets' reference across both levels less this session's, at SS, in ps
# The SDC counts the port budgets from the late arrival at the register nearest the mean arrival. In this session
# that mean is the top's own registers', the partitions being macros; flat timing takes it over the partitions'
# registers as well, four fifths of all registers, and its reference is mostly one of theirs, whose early and late
# arrivals lie further apart. On trm-route-26's final layout the reference was u_control.answer_valid[0][2] here,
# late at 799.1 ps, and u_bank0/u_storage.sram_select[1] in flat timing, late at 835.1 ps, so every input path had
# 36.0 ps less setup there. The estimate takes the mean over both levels, with each partition's registers at its
# clock pin's arrival plus their mean insertion, and adds the partition's half gap between early and late.
proc view_value {views key} {
    set file $views/trm_bank_ss_clock.txt
    if {![file exists $file]} { error "no $file: the partition's view session writes its register insertion" }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -line "^$key (\[0-9.\]+)\$" $text -> value]} { error "no $key in $file" }
    return $value
}
proc scene_clock_gap {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach min_max {min max} {
        set iterator [$vertex path_iterator rise $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {[lindex [$path tag] 1] eq $scene} { dict set found $min_max [$path arrival] }
        }
        $iterator finish
    }
    if {[dict size $found] != 2} { error "no $scene clock arrival at [get_full_name $pin]" }
    return [expr {([dict get $found max] - [dict get $found min]) / 2e-12}]
}
# Late arrival of the port budgets' reference in this session, from the launch of an input path at SS
proc session_reference_late {port} {
    with_output_to_variable report {
        report_checks -from [get_ports $port] -path_delay max -corner SS -format full_clock_expanded -digits 3
    }
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+\S\s+input external delay} $report -> delay time]} {
        error "no input external delay in the path from $port"
    }
    return [expr {$time - $delay}]
}
proc flat_reference_shift {views port} {
    set insertion [view_value $views mean]
    set half_spread [view_value $views half_spread]
    set per_partition [view_value $views registers]
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -rise_clock [get_clocks clk] -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "trm_bank"} continue
        set sum [expr {$sum + [scene_clock_arrival $pin SS]}]
        incr count
    }
    if {!$count} { error "no top register with a clock arrival" }
    set gaps {}
    foreach inst [get_cells u_bank*] {
        set pin [get_pins [get_full_name $inst]/clk]
        set sum [expr {$sum + $per_partition * ([scene_clock_arrival $pin SS] + $insertion)}]
        incr count $per_partition
        lappend gaps [expr {[scene_clock_gap $pin SS] + $half_spread}]
    }
    set flat_late [expr {$sum / $count + [tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
    set session_late [session_reference_late $port]
    puts [format "fix: port budgets' reference late at SS: %.1f ps here, about %.1f ps in flat timing" $session_late $flat_late]
    return [expr {$flat_late - $session_late}]
}
