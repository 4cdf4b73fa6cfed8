# Launch, channel, pin and landing buffers of the spine buses

set repeater_master BUFx8_ASAP7_75t_R
set channel_reach 60.0
set local_reach 20.0
set landing_fanout 4
set track_pitch 0.064
set track_share 0.7
# Columns stand half as far apart again as their buses' tracks need, so that the two M6 hops of each repeater
# stay among fewer neighbours' (trm-route-12 found up to 988 markers in 6 um of a channel-1 column)
set column_spread 1.5
# Every pair of a request bus gets its pin repeater: with limits-only repair and the spine's M7 reserved, all
# 2,655 routed clean and left 562 pins over the slew limit after the timing ECO, where pin repeaters for pins
# over 4 fF alone (1,471) left 997 (trm-route-16 against trm-route-15)
set heavy_pin_cap 0.0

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

# Cell that a net comes from through buffers and inverters
proc net_origin {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Track band of a bus, counted from the spine outwards
# 1: next to the spine (write, retire and increment lanes); 2: the read lanes; 3: the read copy and the return lanes
# of pair 4; 4: the station lanes and merged lanes; 5: the events of the return stations. The spine's own M7
# tracks carry no bus: in trm-route-12 the read lanes there, with the pin repeaters' hops and the stations' runs,
# left 112,525 router markers in the spine.
proc bus_band {net loads} {
    set read 0
    set request 0
    foreach load $loads {
        if {[[[$load getInst] getMaster] getName] ne "trm_bank"} continue
        if {[string match read* [[$load getMTerm] getName]]} { set read 1 } else { set request 1 }
    }
    if {$request} { return 1 }
    if {$read} { return 2 }
    set origin [net_origin $net]
    if {[regexp {^u_(bank|port|south_request_station|mid_request_station)} $origin]} { return 3 }
    if {[regexp {^u_(near|mid)_return_station\.} $origin] && ![regexp {gen_lane|lane_valid} $origin]} { return 5 }
    return 4
}

# Input capacitance of a partition pin, from the partition's timing model
proc bank_pin_cap {iterm} {
    global bank_pin_caps
    set name [[$iterm getMTerm] getName]
    if {![info exists bank_pin_caps($name)]} {
        set lib_pins [get_lib_pins */trm_bank/$name]
        if {![llength $lib_pins]} { error "no timing model pin trm_bank/$name" }
        set bank_pin_caps($name) [get_property [lindex $lib_pins 0] capacitance]
    }
    return $bank_pin_caps($name)
}

proc insert_spine_repeaters {block nets} {
    global repeater_master channel_reach local_reach landing_fanout track_pitch track_share heavy_pin_cap column_spread
    set dbu [$block getDefUnits]
    lassign [spine_layout $block] spine_x0 spine_x1 channels
    set spine_centre [expr {($spine_x0 + $spine_x1) / 2.0}]
    set banks [lsort -real -index 0 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "trm_bank"} continue
        set box [$inst getBBox]
        list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }]]
    set south [lindex $banks 0 0]
    # A run longer than a pair pitch and a local reach gets a repeater inside it; the 173 to 193 um runs of the
    # mid station lanes into the merge and of the merged lanes out of it need none, and each repeater there cost
    # the cycle 7 to 8 run a stage (trm-place-30)
    set long_run [expr {[lindex $banks 2 0] - [lindex $banks 0 0] + $local_reach}]
    set middles [lsort -unique -real [lmap bank $banks { expr {([lindex $bank 0] + [lindex $bank 1]) / 2.0} }]]

    # Station regions: channel 1 with the spine from the middle of pair 1 to that of pair 2, channel 2 with the
    # spine on to the middle of pair 3. A bus launched inside one takes a repeater in its channel only for a
    # long run (below).
    set stations [list [list 0 [lindex $middles 0] [lindex $middles 1]] [list 1 [lindex $middles 1] [lindex $middles 2]]]

    set inserted {}
    set landings {}
    set column_landings {}
    set pin_repeaters 0
    set entry_repeaters 0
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
        set band [bus_band $net $loads]

        # Launch point: beside the driver, or in the spine beside a partition pin
        lassign [pin_place $driver $dbu] launch_x launch_y
        if {[[[$driver getInst] getMaster] isBlock]} {
            set launch_x [expr {min(max($launch_x, $spine_x0 + 1.5), $spine_x1 - 1.5)}]
        }
        set launch_station ""
        if {$launch_x > $spine_x0 && $launch_x < $spine_x1} {
            foreach station $stations {
                lassign $station index low high
                if {$launch_y > $low && $launch_y < $high} { set launch_station $index }
            }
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

        # Repeaters from the far end back
        set launch_loads {}
        foreach direction {1 -1} {
            set side [lsort -real -index 1 [dict get $sides $direction]]
            if {![llength $side]} continue
            set far [expr {$direction > 0 ? [lindex $side end 1] : [lindex $side 0 1]}]

            # Pin stops: a repeater in the spine at the pins of a pair, which drives both partitions' pins and the
            # bus on, where a pin there takes over heavy_pin_cap or the segment would run long without it (below).
            # Lighter pins hang on the segment from the channel repeater below, as in release 1.0.
            set pair_pins [dict create]
            set heavy_pairs {}
            foreach entry $side {
                set inst [[lindex $entry 0] getInst]
                if {[[$inst getMaster] getName] ne "trm_bank"} continue
                set box [$inst getBBox]
                set pair [expr {round([$box yMin] / double($dbu))}]
                dict lappend pair_pins $pair [lindex $entry 1]
                if {[bank_pin_cap [lindex $entry 0]] > $heavy_pin_cap} { lappend heavy_pairs $pair }
            }
            set pin_stops {}
            dict for {pair ys} $pair_pins {
                set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                set near_end [expr {$direction > 0 ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]
                if {($near_end - $launch_y) * $direction > $local_reach} {
                    lappend pin_stops [list $y [expr {$near_end - 0.5 * $direction}] [expr {$pair in $heavy_pairs}]]
                }
            }
            set pin_stops [lsort -real -index 1 $pin_stops]
            if {$direction < 0} { set pin_stops [lreverse $pin_stops] }

            # Channel stops with enough wire beyond them
            set channel_stops {}
            set own_channel ""
            foreach channel $channels index [lsearch -all $channels *] {
                set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
                if {$index == $band_index} {
                    # The band serves a bus whose driver lies beyond it by more than the band itself: north-going
                    # buses from the south end's logic, and south-going ones into it
                    if {($centre - $launch_y) * $direction > $channel_height && ($far - $centre) * $direction > 0} {
                        lappend channel_stops [list $index $centre]
                    }
                } elseif {($centre - $launch_y) * $direction > $local_reach && ($far - $centre) * $direction > $channel_reach} {
                    if {$index eq $launch_station} {
                        set own_channel [list $index $centre]
                    } else {
                        lappend channel_stops [list $index $centre]
                    }
                }
            }

            # A pin stop just past a channel stop is served by the channel repeater, and a channel stop just past
            # a pin stop by the pin repeater
            set kept_pins {}
            foreach stop $pin_stops {
                set covered 0
                foreach channel_stop $channel_stops {
                    set gap [expr {([lindex $stop 1] - [lindex $channel_stop 1]) * $direction}]
                    if {$gap >= 0 && $gap <= $local_reach} { set covered 1 }
                }
                if {$covered} continue

                # A light pair keeps its repeater where the segment from the stop before it to its farthest load
                # short of the next channel stop would exceed a pair pitch: in trm-place-40 the write lanes that
                # pass pair 2's pins on to the mid station's registers read up to 778 ps
                if {![lindex $stop 2]} {
                    set previous_y $launch_y
                    set previous_x $launch_x
                    foreach other [concat $channel_stops $kept_pins] {
                        set y [lindex $other 1]
                        if {($y - $previous_y) * $direction > 0 && ($y - [lindex $stop 1]) * $direction < 0} {
                            set previous_y $y
                            set previous_x $spine_centre
                        }
                    }
                    set next_y [expr {$far + $direction}]
                    foreach channel_stop $channel_stops {
                        set y [lindex $channel_stop 1]
                        if {($y - [lindex $stop 1]) * $direction > 0 && ($y - $next_y) * $direction < 0} { set next_y $y }
                    }
                    set reach 0.0
                    foreach entry $side {
                        set y [lindex $entry 1]
                        if {($y - $previous_y) * $direction <= 0 || ($y - $next_y) * $direction >= 0} continue
                        set x [lindex [pin_place [lindex $entry 0] $dbu] 0]
                        set reach [expr {max($reach, abs($y - $previous_y) + abs($x - $previous_x))}]
                    }
                    if {$reach <= $long_run - $local_reach} continue
                }
                lappend kept_pins $stop
            }

            # Station entry and exit: on a long run, a bus without partition pins whose far loads all lie in
            # another station's region takes a repeater in the spine where it enters that region, and one that
            # leaves its own station takes one where it leaves. The return lanes of pair 4 ran 245 um from their
            # pins to the mid station's logic at the south end of its region, and the merged lanes up to 233 um
            # from the merge to the south band.
            set entry_stops {}
            if {$band >= 3} {
                foreach station $stations {
                    lassign $station index low high
                    if {$index eq $launch_station} continue
                    set edge [expr {$direction > 0 ? $low : $high}]
                    if {($edge - $launch_y) * $direction <= $local_reach || ($far - $edge) * $direction <= $channel_reach} continue
                    set previous $launch_y
                    foreach stop $channel_stops {
                        set y [lindex $stop 1]
                        if {($y - $previous) * $direction > 0 && ($edge - $y) * $direction > 0} { set previous $y }
                    }
                    if {($far - $previous) * $direction <= $long_run} continue
                    lassign [lindex $channels $index] channel_low channel_high
                    set inside 1
                    foreach entry $side {
                        lassign [pin_place [lindex $entry 0] $dbu] x y
                        if {($y - $edge) * $direction <= 0} continue
                        if {!($x > $spine_x0 && $x < $spine_x1 && $y > $low && $y < $high) && !($y > $channel_low && $y < $channel_high)} {
                            set inside 0
                        }
                    }
                    if {$inside} { lappend entry_stops [list $edge [expr {$edge - 1.0 * $direction}]] }
                }
            }
            if {$band >= 3 && $launch_station ne ""} {
                lassign [lindex $stations $launch_station] index low high
                set edge [expr {$direction > 0 ? $high : $low}]
                if {($edge - $launch_y) * $direction > $local_reach && ($far - $edge) * $direction > $channel_reach} {
                    set next_y $far
                    foreach stop [concat [lmap stop $channel_stops { lindex $stop 1 }] [lmap stop $entry_stops { lindex $stop 0 }]] {
                        if {($stop - $edge) * $direction >= 0 && ($stop - $next_y) * $direction < 0} { set next_y $stop }
                    }
                    if {($next_y - $launch_y) * $direction > $long_run && ($next_y - $edge) * $direction > $local_reach} {
                        lappend entry_stops [list $edge [expr {$edge - 1.0 * $direction}]]
                    }
                }
            }

            # A bus launched in a station takes a repeater in the station's channel only where its run to the next
            # stop would be long: a read lane of the mid station launched at the south end of its region ran 258 um
            # to the pins of pair 3
            if {$own_channel ne ""} {
                set next_y $far
                foreach stop [concat $channel_stops [lmap stop $entry_stops { lindex $stop 0 }] [lmap entry [dict values $pair_pins] { lindex [lsort -real $entry] [expr {$direction > 0 ? 0 : "end"}] }]] {
                    set y [lindex $stop end]
                    if {($y - $launch_y) * $direction > 0 && ($y - $next_y) * $direction < 0} { set next_y $y }
                }
                if {($next_y - $launch_y) * $direction > $long_run} { lappend channel_stops $own_channel }
            }

            set stops {}
            foreach stop $entry_stops {
                lappend stops [list entry [lindex $stop 0] "" [lindex $stop 1]]
            }
            foreach channel_stop $channel_stops {
                set covered 0
                foreach stop $kept_pins {
                    set gap [expr {([lindex $channel_stop 1] - [lindex $stop 0]) * $direction}]
                    if {$gap >= 0 && $gap <= $local_reach} { set covered 1 }
                }
                if {!$covered} { lappend stops [list channel [lindex $channel_stop 1] [lindex $channel_stop 0] [lindex $channel_stop 1]] }
            }
            foreach stop $kept_pins {
                lappend stops [list pins [lindex $stop 1] "" [lindex $stop 0]]
            }
            set stops [lsort -real -index 1 $stops]
            if {$direction > 0} { set stops [lreverse $stops] }

            # Landing buffer amid far loads that spread across the strip or are many, such as the south end's logic,
            # whose net repair then buffers; partition pins beyond the last stop stay on its repeater
            set last [expr {[llength $stops] ? [lindex $stops 0 1] : $launch_y}]
            set far_group {}
            set rest {}
            set far_pins 0
            foreach entry $side {
                if {([lindex $entry 1] - $last) * $direction > 0} {
                    lappend far_group $entry
                    if {[[[[lindex $entry 0] getInst] getMaster] getName] eq "trm_bank"} { incr far_pins }
                } else {
                    lappend rest $entry
                }
            }
            set next ""
            set xs [lmap entry $far_group { lindex [pin_place [lindex $entry 0] $dbu] 0 }]
            if {!$far_pins && ([llength $far_group] > $landing_fanout ||
                ([llength $far_group] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $local_reach))} {
                set ys [lmap entry $far_group { lindex $entry 1 }]
                set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
                set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                set buffer [insert_buffer -buffer_cell $repeater_master \
                    -load_pins [lmap entry $far_group { sta_pin [lindex $entry 0] }] \
                    -location [list $x $y] -buffer_name spine_landing -net_name spine_landing]
                set next [$block findInst [get_full_name $buffer]]
                lappend landings $next
                if {[llength $stops] && [lindex $stops 0 0] eq "channel"} {
                    set edge [expr {$direction > 0 ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]
                    lappend column_landings [list $next $edge]
                }
                set side [concat $rest [list [list [$next findITerm A] $y]]]
                set next ""
            }
            foreach stop $stops {
                lassign $stop kind key index place_y
                set pins {}
                set rest {}
                foreach entry $side {
                    if {([lindex $entry 1] - $key) * $direction > 0} {
                        lappend pins [sta_pin [lindex $entry 0]]
                    } else {
                        lappend rest $entry
                    }
                }
                set side $rest
                if {$next ne ""} { lappend pins [sta_pin [$next findITerm A]] }
                if {$kind eq "pins"} {
                    set buffer [insert_buffer -buffer_cell $repeater_master -load_pins $pins \
                        -location [list $spine_centre $place_y] -buffer_name spine_pin_repeater -net_name spine_bus]
                    set next [$block findInst [get_full_name $buffer]]
                    incr pin_repeaters
                } elseif {$kind eq "entry"} {
                    set buffer [insert_buffer -buffer_cell $repeater_master -load_pins $pins \
                        -location [list $spine_centre $place_y] -buffer_name spine_entry_repeater -net_name spine_bus]
                    set next [$block findInst [get_full_name $buffer]]
                    incr entry_repeaters
                } else {
                    set buffer [insert_buffer -buffer_cell $repeater_master -load_pins $pins \
                        -location [list $spine_centre $place_y] -buffer_name spine_repeater -net_name spine_bus]
                    set next [$block findInst [get_full_name $buffer]]
                    lset channel_repeaters $index [concat [lindex $channel_repeaters $index] [list [list $band $preferred_x $next]]]
                }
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

    # Columns of the channel repeaters, in track bands from the spine outwards
    # Each column holds one repeater a row, and its buses take one M7 track each, so columns stand as far apart
    # as a row count of tracks at the usable share, times the spread. The bands are split into a west and an east
    # half in the order of the buses' ends and packed outwards in band order, each band starting at the same column
    # in every channel, so that a bus keeps its track from channel to channel.
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set rows [expr {int(($channel_height - 1.08) / 0.27)}]
    set step [expr {$column_spread * $rows * $track_pitch / $track_share}]
    set halves [lrepeat [llength $channels] {}]
    set widest [dict create]
    foreach repeaters $channel_repeaters index [lsearch -all $channel_repeaters *] {
        set split {}
        foreach band {1 2 3 4 5} {
            set members [lsort -real -index 1 [lsearch -all -inline -index 0 $repeaters $band]]
            set members [lmap entry $members { lindex $entry 2 }]
            set half [expr {[llength $members] / 2}]
            dict set split $band -1 [lreverse [lrange $members 0 [expr {$half - 1}]]]
            dict set split $band 1 [lrange $members $half end]
            foreach direction {-1 1} {
                set columns [expr {int(ceil([llength [dict get $split $band $direction]] / double($rows)))}]
                if {![dict exists $widest $band $direction] || [dict get $widest $band $direction] < $columns} {
                    dict set widest $band $direction $columns
                }
            }
        }
        lset halves $index $split
    }
    foreach channel $channels split $halves {
        if {![dict size $split]} continue
        lassign $channel low high
        # Station cells beside the spine
        # Global placement puts a station's logic in its channel next to the spine (the near station's at 70 to
        # 120 um in trm-place-40), and columns planned there were pushed to its edges, up to 226 repeaters in
        # 10 um of channel 1 that the router could not reach. The columns start outside the span that the placed
        # cells fill to a fifth or more, counted in 2.5 um bins from the spine edge outwards.
        set bin 2.5
        set fill [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match spine_* [$inst getName]] || [string match TAPCELL* [$master getName]]} continue
            lassign [$inst getLocation] x y
            set y [expr {$y / double($dbu)}]
            if {$y < $low || $y >= $high} continue
            set x [expr {$x / double($dbu)}]
            if {$x < $spine_x0} {
                set key [list -1 [expr {int(($spine_x0 - $x) / $bin)}]]
            } elseif {$x >= $spine_x1} {
                set key [list 1 [expr {int(($x - $spine_x1) / $bin)}]]
            } else continue
            dict incr fill $key [expr {[$master getWidth] * [$master getHeight]}]
        }
        set bin_area [expr {$bin * ($high - $low) * $dbu * $dbu}]
        set inner [dict create -1 $spine_x0 1 $spine_x1]
        foreach direction {-1 1} {
            set index 0
            while {[dict exists $fill [list $direction $index]] && [dict get $fill [list $direction $index]] > 0.2 * $bin_area} {
                incr index
            }
            if {$index} {
                dict set inner $direction [expr {($direction < 0 ? $spine_x0 : $spine_x1) + $direction * ($index * $bin + 1.0)}]
            }
        }

        # Free stretches on each side of the spine, from the station's cells outwards: the width less the
        # record-table SRAMs that reach into the south band, with 1 um kept at each side of them
        set stretches [dict create -1 [list [list [dict get $inner -1] 1.0]] 1 [list [list [dict get $inner 1] [expr {$die_width - 1.0}]]]]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] || [$master getName] eq "trm_bank"} continue
            set box [$inst getBBox]
            if {[$box yMax] / double($dbu) <= $low || [$box yMin] / double($dbu) >= $high} continue
            set mx0 [expr {[$box xMin] / double($dbu) - 1.0}]
            set mx1 [expr {[$box xMax] / double($dbu) + 1.0}]
            foreach direction {-1 1} {
                set cut {}
                foreach stretch [dict get $stretches $direction] {
                    lassign [lsort -real $stretch] a b
                    if {$mx1 <= $a || $mx0 >= $b} { lappend cut $stretch; continue }
                    set pieces {}
                    if {$mx0 - $a > 1.0} { lappend pieces [list $a $mx0] }
                    if {$b - $mx1 > 1.0} { lappend pieces [list $mx1 $b] }
                    if {$direction < 0} { set pieces [lreverse [lmap piece $pieces { lreverse $piece }]] }
                    set cut [concat $cut $pieces]
                }
                dict set stretches $direction $cut
            }
        }
        set placed 0
        foreach direction {-1 1} {
            set free [tcl::mathop::+ 0.0 {*}[lmap stretch [dict get $stretches $direction] {
                expr {abs([lindex $stretch 1] - [lindex $stretch 0])}
            }]]
            set needed [tcl::mathop::+ 0 {*}[lmap band {1 2 3 4 5} {
                expr {[dict exists $widest $band $direction] ? [dict get $widest $band $direction] : 0}
            }]]
            # The south band is narrowed by the SRAMs, so its columns close up where the side runs short
            set side_step [expr {$needed ? min($step, ($free - 0.7) / $needed) : $step}]
            set start 0
            foreach band {1 2 3 4 5} {
                set members [dict get $split $band $direction]
                foreach repeater $members position [lsearch -all $members *] {
                    set along [expr {($start + $position / $rows + 0.5) * $side_step}]
                    foreach stretch [dict get $stretches $direction] {
                        lassign $stretch a b
                        set x [expr {$a + $direction * $along}]
                        if {$along <= abs($b - $a)} break
                        set along [expr {$along - abs($b - $a)}]
                    }
                    if {$direction < 0} { set x [expr {$x - [[$repeater getMaster] getWidth] / double($dbu)}] }
                    set y [expr {$low + 0.54 + ($position % $rows) * 0.27}]
                    $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                    incr placed
                }
                if {[dict exists $widest $band $direction]} { incr start [dict get $widest $band $direction] }
            }
        }
        puts [format "channel %.1f: %d repeaters, columns from %.1f and %.1f um" $low $placed [dict get $inner -1] [dict get $inner 1]]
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

    # Repair leaves the repeated buses as placed here, and buffers the loads behind each landing. It may size the
    # repeaters, whose critical ones the spine budget takes as BUFx16f.
    foreach inst $landings {
        set_dont_touch [sta::find_instance [$inst getName]]
    }
    foreach inst $inserted {
        set_dont_touch [sta::find_net [[[$inst findITerm Y] getNet] getName]]
    }
    puts "spine repeaters: $count buses, [llength $inserted] buffers ($pin_repeaters at partition pins,\
        $entry_repeaters at station entries), [llength $landings] landing buffers"
    return [concat $inserted $landings]
}
