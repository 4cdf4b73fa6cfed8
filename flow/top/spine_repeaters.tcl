# Launch, channel and landing buffers of the spine buses

set repeater_master BUFx8_ASAP7_75t_R
set channel_reach 60.0
set local_reach 20.0
set landing_fanout 4

# Partition outlines and the channels between pairs, in um
proc spine_layout {block} {
    set dbu [$block getDefUnits]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "trm_bank"} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
    set boxes [lsort -real -index 1 $boxes]
    set spine_x0 [tcl::mathfunc::max {*}[lmap box $boxes { if {[lindex $box 0] > 0} continue; lindex $box 2 }]]
    set spine_x1 [tcl::mathfunc::min {*}[lmap box $boxes { if {[lindex $box 0] == 0} continue; lindex $box 0 }]]
    set channels {}
    for {set index 0} {$index + 2 < [llength $boxes]} {incr index 2} {
        lappend channels [list [lindex $boxes $index 3] [lindex $boxes [expr {$index + 2}] 1]]
    }
    return [list $spine_x0 $spine_x1 $channels]
}

proc pin_place {iterm dbu} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return $pin
}

proc insert_spine_repeaters {block nets} {
    global repeater_master channel_reach local_reach landing_fanout
    set dbu [$block getDefUnits]
    lassign [spine_layout $block] spine_x0 spine_x1 channels
    set south [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "trm_bank"} continue
        expr {[[$inst getBBox] yMin] / double($dbu)}
    }]]
    set inserted {}
    set landings {}
    set column_landings {}
    # South band: the top rows of the south end, one channel high. Buses that cross between the south end and
    # channel 1 ran 250 um and more without a repeater; the band takes one, so that no segment is longer than a
    # pair pitch.
    set channel_height [expr {[lindex $channels 0 1] - [lindex $channels 0 0]}]
    set band_index [llength $channels]
    lappend channels [list [expr {$south - $channel_height}] $south]
    set channel_repeaters [lrepeat [llength $channels] {}]
    set count 0

    foreach net $nets {
        # Drivers and loads
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} continue
        if {[string match TIE* [[[$driver getInst] getMaster] getName]]} continue

        # Launch point: beside the driver, or in the spine beside a partition pin
        lassign [pin_place $driver $dbu] launch_x launch_y
        if {[[[$driver getInst] getMaster] isBlock]} {
            set launch_x [expr {min(max($launch_x, $spine_x0 + 1.5), $spine_x1 - 1.5)}]
        }

        # Loads beside the driver, or in the south end with it, stay on the driver's net for repair to serve
        set sides [dict create 1 {} -1 {}]
        set sum_x 0.0
        foreach load $loads {
            lassign [pin_place $load $dbu] x y
            set sum_x [expr {$sum_x + $x}]
            if {abs($x - $launch_x) + abs($y - $launch_y) > $local_reach && ($launch_y >= $south || $y >= $south)} {
                dict lappend sides [expr {$y >= $launch_y ? 1 : -1}] [list $load $y]
            }
        }
        if {![llength [dict get $sides 1]] && ![llength [dict get $sides -1]]} continue
        set preferred_x [expr {($launch_x + $sum_x / [llength $loads]) / 2.0}]

        # Repeaters from the far end back, one in each channel with enough wire beyond it
        set launch_loads {}
        foreach direction {1 -1} {
            set side [lsort -real -index 1 [dict get $sides $direction]]
            if {![llength $side]} continue
            set far [expr {$direction > 0 ? [lindex $side end 1] : [lindex $side 0 1]}]
            set stops {}
            foreach channel $channels index [lsearch -all $channels *] {
                set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
                if {$index == $band_index} {
                    # The band serves a bus whose driver lies beyond it by more than the band itself: north-going
                    # buses from the south end's logic, and south-going ones into it
                    if {($centre - $launch_y) * $direction > $channel_height && ($far - $centre) * $direction > 0} {
                        lappend stops [list $index $centre]
                    }
                } elseif {($centre - $launch_y) * $direction > $local_reach && ($far - $centre) * $direction > $channel_reach} {
                    # A bus launched in or beside the channel, such as a station lane or the return merge's output,
                    # takes no second buffer next to its launch
                    lappend stops [list $index $centre]
                }
            }
            set stops [lsort -real -index 1 $stops]
            if {$direction > 0} { set stops [lreverse $stops] }

            # Landing buffer amid far loads that spread across the strip or are many, such as the south end's logic,
            # whose net repair then buffers
            set last [expr {[llength $stops] ? [lindex $stops 0 1] : $launch_y}]
            set far_group {}
            set rest {}
            foreach entry $side {
                if {([lindex $entry 1] - $last) * $direction > 0} { lappend far_group $entry } else { lappend rest $entry }
            }
            set next ""
            set xs [lmap entry $far_group { lindex [pin_place [lindex $entry 0] $dbu] 0 }]
            if {[llength $far_group] > $landing_fanout ||
                ([llength $far_group] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $local_reach)} {
                set ys [lmap entry $far_group { lindex $entry 1 }]
                set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
                set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                set buffer [insert_buffer -buffer_cell $repeater_master \
                    -load_pins [lmap entry $far_group { sta_pin [lindex $entry 0] }] \
                    -location [list $x $y] -buffer_name spine_landing -net_name spine_landing]
                set next [$block findInst [get_full_name $buffer]]
                lappend landings $next
                if {[llength $stops]} {
                    set edge [expr {$direction > 0 ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]
                    lappend column_landings [list $next $edge]
                }
                set side [concat $rest [list [list [$next findITerm A] $y]]]
                set next ""
            }
            foreach stop $stops {
                lassign $stop index centre
                set pins {}
                set rest {}
                foreach entry $side {
                    if {([lindex $entry 1] - $centre) * $direction > 0} {
                        lappend pins [sta_pin [lindex $entry 0]]
                    } else {
                        lappend rest $entry
                    }
                }
                set side $rest
                if {$next ne ""} { lappend pins [sta_pin [$next findITerm A]] }
                set buffer [insert_buffer -buffer_cell $repeater_master -load_pins $pins \
                    -location [list [expr {($spine_x0 + $spine_x1) / 2.0}] $centre] \
                    -buffer_name spine_repeater -net_name spine_bus]
                set next [$block findInst [get_full_name $buffer]]
                lset channel_repeaters $index [concat [lindex $channel_repeaters $index] [list [list $preferred_x $next]]]
                lappend inserted $next
            }
            foreach entry $side { lappend launch_loads [sta_pin [lindex $entry 0]] }
            if {$next ne ""} { lappend launch_loads [sta_pin [$next findITerm A]] }
        }
        set buffer [insert_buffer -buffer_cell $repeater_master -load_pins $launch_loads \
            -location [list $launch_x $launch_y] -buffer_name spine_launch -net_name spine_bus]
        lappend inserted [$block findInst [get_full_name $buffer]]
        incr count
    }

    # Repeaters spread over the whole channel in the order of the buses' ends, a column at a time
    # Kept beside the spine, the buses asked for more M7 tracks there than the partitions' width gives, and the
    # router detoured them in steps of M6 and M7 for over twice their length.
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    foreach channel $channels repeaters $channel_repeaters {
        if {![llength $repeaters]} continue
        lassign $channel low high
        # Free stretches across the strip: the whole width in a channel; in the south band, the width less the
        # record-table SRAMs that reach into it, with 1 um kept at each side of them
        set free [list [list 1.0 [expr {$die_width - 1.0}]]]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] || [$master getName] eq "trm_bank"} continue
            set box [$inst getBBox]
            if {[$box yMax] / double($dbu) <= $low || [$box yMin] / double($dbu) >= $high} continue
            set mx0 [expr {[$box xMin] / double($dbu) - 1.0}]
            set mx1 [expr {[$box xMax] / double($dbu) + 1.0}]
            set cut {}
            foreach stretch $free {
                lassign $stretch a b
                if {$mx1 <= $a || $mx0 >= $b} { lappend cut $stretch; continue }
                if {$mx0 - $a > 1.0} { lappend cut [list $a $mx0] }
                if {$b - $mx1 > 1.0} { lappend cut [list $mx1 $b] }
            }
            set free $cut
        }
        set free_width [tcl::mathop::+ 0.0 {*}[lmap stretch $free { expr {[lindex $stretch 1] - [lindex $stretch 0]} }]]
        set rows [expr {int(($high - $low - 1.08) / 0.27)}]
        set columns [expr {int(ceil([llength $repeaters] / double($rows)))}]
        set step [expr {$free_width / $columns}]
        set repeaters [lmap entry [lsort -real -index 0 $repeaters] { lindex $entry 1 }]
        foreach repeater $repeaters index [lsearch -all $repeaters *] {
            # Distance along the free stretches, then the place in them
            set along [expr {($index / $rows + 0.5) * $step}]
            foreach stretch $free {
                lassign $stretch a b
                set x [expr {$a + $along}]
                if {$along <= $b - $a} break
                set along [expr {$along - ($b - $a)}]
            }
            set y [expr {$low + 0.54 + ($index % $rows) * 0.27}]
            $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        }
        puts "channel [format %.1f $low]: [llength $repeaters] repeaters in $columns columns [format %.1f $step] um apart"
    }

    # A landing behind a channel repeater stands in the repeater's column at the near edge of its loads, so that
    # the bus runs straight down its own M7 track and spreads over the lower layers only among its loads
    foreach entry $column_landings {
        lassign $entry landing edge
        set driver ""
        foreach iterm [[[$landing findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        lassign [$driver getLocation] x
        $landing setLocation $x [expr {round($edge * $dbu)}]
    }

    # Repair leaves the repeated buses and their buffers as placed here, and buffers the loads behind each landing
    foreach inst [concat $inserted $landings] {
        set_dont_touch [sta::find_instance [$inst getName]]
    }
    foreach inst $inserted {
        set_dont_touch [sta::find_net [[[$inst findITerm Y] getNet] getName]]
    }
    puts "spine repeaters: $count buses, [llength $inserted] buffers, [llength $landings] landing buffers"
    return [concat $inserted $landings]
}
