# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Placed partitions and their supply straps
# Every full-height M5 strap of a partition in the die frame, by net, from the master's pins and the orientation.
set partition_ys {}
set strap_xs [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "trm_bank"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set width [expr {[$master getWidth] / double($dbu)}]
    set partition_height [expr {[$master getHeight] / double($dbu)}]
    lappend partition_ys [expr {[$box yMin] / double($dbu)}]
    foreach mterm [$master getMTerms] {
        set net [$mterm getName]
        if {$net ni {VDD VSS}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M5" || [$shape yMax] - [$shape yMin] < [$master getHeight]} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
                switch [$inst getOrient] {
                    R0 - MX { }
                    MY - R180 { set x [expr {$width - $x}] }
                    default { error "power grid: [$inst getName] stands in orientation [$inst getOrient]" }
                }
                dict lappend strap_xs $net [expr {$x0 + $x}]
            }
        }
    }
}
set partition_ys [lsort -real -unique $partition_ys]
set vdd_xs [lsort -real -unique [dict get $strap_xs VDD]]
set strap_pitch [expr {[lindex $vdd_xs 1] - [lindex $vdd_xs 0]}]
set phases [lmap x [concat $vdd_xs [dict get $strap_xs VSS]] { expr {fmod($x, $strap_pitch)} }]
set phase [expr {([tcl::mathfunc::min {*}$phases] + [tcl::mathfunc::max {*}$phases]) / 2.0}]
if {[tcl::mathfunc::max {*}$phases] - $phase > $strap_pitch / 8.0} {
    error "power grid: the partition straps of the east and west partitions do not line up across the die"
}
puts [format "power grid: partitions at y %s, straps every %.3f um, all within %.3f um of x = %.3f mod %.3f" \
    $partition_ys $strap_pitch [expr {[tcl::mathfunc::max {*}$phases] - $phase}] $phase $strap_pitch]

# Strap sizes
# The M6 and M7 pads of a via stack are as tall as the M8 strap above them, and the rule deck allows M6 0.64 um
# at most. At 0.608 um the stack holds 8 cut rows at 0.078 um on every layer, with pads 0.600 um tall. Long M8
# edges need 1.0 um between them in the deck.
set m8_width 0.608
set m8_gap 1.0
set m9_width 1.6

define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54

# M9: a strap of each net every partition strap pitch, a quarter pitch either side of the partition straps
set m9_offset [expr {fmod($phase - $strap_pitch / 4.0 + $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$strap_pitch / 2.0 - $m9_width}] \
    -pitch $strap_pitch -offset $m9_offset -starts_with POWER

# M8 rows: a VDD strap below and a VSS strap above each row line, 1.0 um apart
proc m8_rows {lines pitch count} {
    foreach line $lines {
        set vdd_centre [expr {$line - $::m8_gap / 2.0 - $::m8_width / 2.0}]
        add_pdn_stripe -grid top -layer M8 -width $::m8_width -spacing $::m8_gap -offset $vdd_centre \
            -pitch $pitch -number_of_straps $count -starts_with POWER
    }
}

# Over the partitions: the middle of the partition, its two ends, and three lines evenly between each end and the middle
# The flipped pairs stand a fraction of a track off the pair pitch, so each run of evenly spaced pairs takes its
# own rows. The rows of a run repeat at its pitch, because the grid refuses a single strap whose offset leaves
# less than a strap pair below the die's top.
set edge_line [expr {$m8_gap / 2.0 + $m8_width}]
set middle [expr {$partition_height / 2.0}]
set runs [list [list [lindex $partition_ys 0]]]
foreach y [lrange $partition_ys 1 end] {
    set run [lindex $runs end]
    if {[llength $run] < 2 || abs($y - [lindex $run end] - ([lindex $run 1] - [lindex $run 0])) < 0.001} {
        lset runs end [concat $run [list $y]]
    } else {
        lappend runs [list $y]
    }
}
foreach run $runs {
    set lines {}
    for {set step 0} {$step <= 4} {incr step} {
        set offset [expr {$edge_line + ($middle - $edge_line) * $step / 4.0}]
        lappend lines [expr {[lindex $run 0] + $offset}] [expr {[lindex $run 0] + $partition_height - $offset}]
    }
    set pitch [expr {[llength $run] > 1 ? [lindex $run 1] - [lindex $run 0] : $die_height}]
    m8_rows [lsort -real -unique $lines] $pitch [llength $run]
}
puts "power grid: partition rows in runs of [lmap run $runs {llength $run}] pairs"

# Channels between pairs
set lines [lmap lower [lrange $partition_ys 0 end-1] upper [lrange $partition_ys 1 end] {
    expr {($lower + $partition_height + $upper) / 2.0}
}]
m8_rows $lines $die_height 1

# South end
# Rows at most 10.8 um apart, from just above the lowest cell row to just below the SRAMs' tops, with one row line
# just below the SRAMs' halo. A strap that crosses the end of an M5 strap gets a shorter via stack there, whose V6
# and V7 rows need not match, so no row straddles the ends of the M5 straps at the SRAMs.
set sram_halo 0.54
set sram_bottom $die_height
set sram_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / double($dbu))}]
}
set lowest_row $die_height
foreach row [$block getRows] {
    set lowest_row [expr {min($lowest_row, [lindex [$row getOrigin] 1] / double($dbu))}]
}
set south_pitch 10.8
set south_lines {}
foreach {bottom top} [list [expr {$lowest_row + 1.5}] [expr {$sram_bottom - $sram_halo - 0.2 - $edge_line}] \
    [expr {$sram_bottom - $sram_halo - 0.2 - $edge_line}] [expr {$sram_top - 0.1 - $edge_line}]] {
    set steps [expr {int(ceil(($top - $bottom) / $south_pitch))}]
    for {set step 0} {$step <= $steps} {incr step} {
        lappend south_lines [expr {$bottom + ($top - $bottom) * $step / $steps}]
    }
}
set south_lines [lsort -real -unique $south_lines]
puts "power grid: south rows at [lmap line $south_lines {format %.3f $line}]"
m8_rows $south_lines $die_height 1

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -ongrid {M7}
# Default via arrays between M8 and M9 break the kit's cut spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: via stacks from the M8 rows onto their M5 straps
define_pdn_grid -name partition -macro -cells {trm_bank} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -ongrid {M7}

# Record-table SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram7_256x32} -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -ongrid {M7}

pdngen
