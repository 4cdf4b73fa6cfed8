# Launch, channel and landing buffers of the spine buses

set repeater_master BUFx8_ASAP7_75t_R
set channel_reach 60.0
set local_reach 20.0
set landing_fanout 4

# Wire plan
# A segment of spine bus, driver to its last load, is planned at most segment_length long: its M7 run plus every
# M6 hop between its track and a load or repeater off the track. The router adds about 15% to that, and 200 um of
# routed wire keeps the slew at the loads under about 170 ps at SS (the partition pins allow 262 ps).
# Each bus gets one track position for its whole length, a column step apart, nearest the spine first for the
# buses with loads at the spine.
set segment_length 170.0
set column_step 0.08
set column_margin 0.6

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

proc overlaps {intervals low high} {
    foreach interval $intervals {
        lassign $interval a b
        if {$low < $b + 2.0 && $high > $a - 2.0} { return 1 }
    }
    return 0
}

proc insert_spine_repeaters {block nets} {
    global repeater_master channel_reach local_reach landing_fanout segment_length column_step column_margin
    set dbu [$block getDefUnits]
    lassign [spine_layout $block] spine_x0 spine_x1 channels
    set spine_x [expr {($spine_x0 + $spine_x1) / 2.0}]
    set south [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "trm_bank"} continue
        expr {[[$inst getBBox] yMin] / double($dbu)}
    }]]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

    # Buses: launch point, loads on each side of it, and the span of the track
    set buses {}
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} continue
        if {[string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        lassign [pin_place $driver $dbu] launch_x launch_y
        set from_partition [[[$driver getInst] getMaster] isBlock]
        if {$from_partition} {
            set launch_x [expr {min(max($launch_x, $spine_x0 + 1.5), $spine_x1 - 1.5)}]
        }

        # Loads beside the driver, or in the south end with it, stay on the driver's net for repair to serve
        set sides [dict create 1 {} -1 {}]
        set xs [list $launch_x]
        set ys [list $launch_y]
        set at_spine $from_partition
        foreach load $loads {
            lassign [pin_place $load $dbu] x y
            if {abs($x - $launch_x) + abs($y - $launch_y) > $local_reach && ($launch_y >= $south || $y >= $south)} {
                dict lappend sides [expr {$y >= $launch_y ? 1 : -1}] [list $load $y $x]
                lappend xs $x
                lappend ys $y
                if {$y >= $south && $x > $spine_x0 - 1.0 && $x < $spine_x1 + 1.0} { set at_spine 1 }
            }
        }
        if {![llength [dict get $sides 1]] && ![llength [dict get $sides -1]]} continue
        set low [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        lappend buses [dict create net $net driver $driver loads $loads launch_x $launch_x launch_y $launch_y \
            sides $sides low $low high $high at_spine $at_spine side [expr {$mean_x >= $spine_x ? 1 : -1}] \
            from_partition $from_partition]
    }

    # Tracks
    # Buses with loads at the spine take the columns nearest it, the longest first, so that their M6 hops stay
    # short. Buses that only pass a pair take the outer columns. A column holds buses whose spans do not overlap.
    set order [lsort -command [list apply {{a b} {
        set ka [dict get $a at_spine]
        set kb [dict get $b at_spine]
        if {$ka != $kb} { return [expr {$kb - $ka}] }
        set la [expr {[dict get $a high] - [dict get $a low]}]
        set lb [expr {[dict get $b high] - [dict get $b low]}]
        return [expr {$la < $lb ? 1 : ($la > $lb ? -1 : 0)}]
    }}] $buses]
    set columns_per_side [expr {int((($die_width - ($spine_x1 - $spine_x0)) / 2.0 - 2.0 * $column_margin) / $column_step)}]
    set used [dict create 1 [lrepeat $columns_per_side {}] -1 [lrepeat $columns_per_side {}]]
    set planned {}
    set full 0
    foreach bus $order {
        set low [dict get $bus low]
        set high [dict get $bus high]
        set preferred [dict get $bus side]
        set found ""
        for {set column 0} {$column < $columns_per_side && $found eq ""} {incr column} {
            foreach side [list $preferred [expr {-$preferred}]] {
                if {![overlaps [lindex [dict get $used $side] $column] $low $high]} {
                    set found [list $side $column]
                    break
                }
            }
        }
        if {$found eq ""} {
            set found [list $preferred [expr {$columns_per_side - 1}]]
            incr full
        }
        lassign $found side column
        set intervals [dict get $used $side]
        lset intervals $column [concat [lindex $intervals $column] [list [list $low $high]]]
        dict set used $side $intervals
        set offset [expr {$column_margin + $column * $column_step}]
        set track [expr {$side > 0 ? $spine_x1 + $offset : $spine_x0 - $offset}]
        dict set bus track $track
        dict set bus column $column
        lappend planned $bus
    }
    puts "spine tracks: [llength $planned] buses, $full without a free column"

    # Repeaters
    set inserted {}
    set landings {}
    set spine_stops 0
    set count 0
    foreach bus $planned {
        dict with bus {}
        set hop_start [expr {abs($launch_x - $track)}]

        # A launch in the south end or a channel stands under the bus's track, at the driver's height in the south
        # end, so the bus leaves on its own column and the launches spread over the end's rows
        if {!$from_partition} {
            if {$launch_y < $south} {
                set launch_x $track
                set hop_start 0.0
            } else {
                foreach channel $channels {
                    lassign $channel channel_low channel_high
                    if {$launch_y >= $channel_low && $launch_y <= $channel_high} {
                        set launch_x $track
                        set hop_start 0.0
                    }
                }
            }
        }

        set launch_loads {}
        foreach direction {1 -1} {
            set side_loads [lsort -real -index 1 [dict get $sides $direction]]
            if {![llength $side_loads]} continue
            if {$direction < 0} { set side_loads [lreverse $side_loads] }
            set far [lindex $side_loads end 1]

            # Stops: a repeater in each channel with enough bus beyond it, under the track
            set stops {}
            foreach channel $channels {
                set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
                if {($centre - $launch_y) * $direction > 0 && ($far - $centre) * $direction > $channel_reach} {
                    lappend stops [list channel $centre]
                }
            }

            # and one in the spine wherever a segment would run longer than planned
            set walk [lsort -real -index 1 [concat [lmap entry $side_loads { list load [lindex $entry 1] [lindex $entry 2] }] $stops]]
            if {$direction < 0} { set walk [lreverse $walk] }
            set segment_start $launch_y
            set segment_length_so_far $hop_start
            set hop_spine [expr {abs($track - $spine_x)}]
            foreach event $walk {
                lassign $event kind y x
                set run [expr {abs($y - $segment_start)}]
                set hop [expr {$kind eq "load" ? abs($x - $track) : 0.0}]
                # Stops along a long run, each where the budget of the segment before it ends
                while {$segment_length_so_far + $run + $hop + $hop_spine > $segment_length && $run > 20.0 && $hop_spine <= 40.0} {
                    set reach [expr {max(20.0, $segment_length - $segment_length_so_far - $hop_spine)}]
                    set stop_y [expr {$segment_start + $direction * min($reach, $run - 1.0)}]
                    set legal [expr {$stop_y > $south}]
                    foreach channel $channels {
                        if {$stop_y >= [lindex $channel 0] - 1.0 && $stop_y <= [lindex $channel 1] + 1.0} { set legal 0 }
                    }
                    if {!$legal} break
                    lappend stops [list spine $stop_y]
                    incr spine_stops
                    set segment_start $stop_y
                    set segment_length_so_far [expr {2.0 * $hop_spine}]
                    set run [expr {abs($y - $segment_start)}]
                }
                if {$kind eq "channel"} {
                    set segment_start $y
                    set segment_length_so_far 0.0
                } else {
                    set segment_length_so_far [expr {$segment_length_so_far + $run + $hop}]
                    set segment_start $y
                }
            }
            # A bus that comes down into the south end lands under its track at the height of its nearest load
            # there, and repair buffers the spread to the others
            if {$direction < 0 && $launch_y >= $south && [lindex $side_loads end 1] < $south} {
                set south_ys {}
                foreach entry $side_loads {
                    if {[lindex $entry 1] < $south} { lappend south_ys [lindex $entry 1] }
                }
                lappend stops [list edge [expr {min($south - 0.8, [tcl::mathfunc::max {*}$south_ys])}]]
            }
            set stops [lsort -real -index 1 $stops]
            if {$direction > 0} { set stops [lreverse $stops] }

            # Landing buffer amid far loads that spread across the strip or are many, such as the south end's logic,
            # whose net repair then buffers. It stands under the track at the near edge of its loads.
            set last [expr {[llength $stops] ? [lindex $stops 0 1] : $launch_y}]
            set far_group {}
            set rest {}
            foreach entry $side_loads {
                if {([lindex $entry 1] - $last) * $direction > 0} { lappend far_group $entry } else { lappend rest $entry }
            }
            set next ""
            set group_xs [lmap entry $far_group { lindex $entry 2 }]
            set edge_stop [expr {[llength $stops] && [lindex $stops 0 0] eq "edge"}]
            if {!$edge_stop && ([llength $far_group] > $landing_fanout ||
                ([llength $far_group] > 1 && [tcl::mathfunc::max {*}$group_xs] - [tcl::mathfunc::min {*}$group_xs] > $local_reach))} {
                set group_ys [lmap entry $far_group { lindex $entry 1 }]
                set edge [expr {$direction > 0 ? [tcl::mathfunc::min {*}$group_ys] : [tcl::mathfunc::max {*}$group_ys]}]
                if {$direction < 0 && $edge < $south} { set edge [expr {$south - 0.8}] }
                set buffer [insert_buffer -buffer_cell $repeater_master \
                    -load_pins [lmap entry $far_group { sta_pin [lindex $entry 0] }] \
                    -location [list $track $edge] -buffer_name spine_landing -net_name spine_landing]
                set next [$block findInst [get_full_name $buffer]]
                lappend landings $next
                set side_loads [concat $rest [list [list [$next findITerm A] $edge $track]]]
                set next ""
            }

            foreach stop $stops {
                lassign $stop kind centre
                set pins {}
                set rest {}
                foreach entry $side_loads {
                    if {([lindex $entry 1] - $centre) * $direction > 0} {
                        lappend pins [sta_pin [lindex $entry 0]]
                    } else {
                        lappend rest $entry
                    }
                }
                set side_loads $rest
                if {$next ne ""} { lappend pins [sta_pin [$next findITerm A]] }
                if {![llength $pins]} continue
                set x [expr {$kind eq "spine" ? $spine_x : $track}]
                set buffer [insert_buffer -buffer_cell $repeater_master -load_pins $pins \
                    -location [list $x $centre] -buffer_name spine_repeater -net_name spine_bus]
                set next [$block findInst [get_full_name $buffer]]
                if {$kind eq "edge"} { lappend landings $next } else { lappend inserted $next }
            }
            foreach entry $side_loads { lappend launch_loads [sta_pin [lindex $entry 0]] }
            if {$next ne ""} { lappend launch_loads [sta_pin [$next findITerm A]] }
        }
        set buffer [insert_buffer -buffer_cell $repeater_master -load_pins $launch_loads \
            -location [list $launch_x $launch_y] -buffer_name spine_launch -net_name spine_bus]
        lappend inserted [$block findInst [get_full_name $buffer]]
        incr count
    }

    # Channel repeaters in rows by column, so that neighbours on one column do not pile up in one row
    foreach channel $channels {
        lassign $channel low high
        set rows [expr {int(($high - $low - 1.08) / 0.27)}]
        set index 0
        set members {}
        foreach inst $inserted {
            lassign [$inst getLocation] x y
            set y [expr {$y / double($dbu)}]
            if {$y >= $low && $y <= $high} { lappend members [list [expr {$x / double($dbu)}] $inst] }
        }
        foreach entry [lsort -real -index 0 $members] {
            lassign $entry x inst
            set row_y [expr {$low + 0.54 + ($index % $rows) * 0.27}]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
            incr index
        }
        puts "channel [format %.1f $low]: [llength $members] repeaters"
    }

    # Repair leaves the repeated buses and their buffers as placed here, and buffers the loads behind each landing
    foreach inst [concat $inserted $landings] {
        set_dont_touch [sta::find_instance [$inst getName]]
    }
    foreach inst $inserted {
        set_dont_touch [sta::find_net [[[$inst findITerm Y] getNet] getName]]
    }
    puts "spine repeaters: $count buses, [llength $inserted] buffers, $spine_stops in the spine, [llength $landings] landing buffers"
    return [concat $inserted $landings]
}
