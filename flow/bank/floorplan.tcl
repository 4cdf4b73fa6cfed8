# trm_bank floorplan: outline, spine pins, SRAM columns, taps and power grid

set build $::env(BANK_BUILD)
source flow/bank/load.tcl

read_verilog $::env(BANK_NETLIST)
link_design trm_bank
read_sdc constraints/bank.sdc

# Outline
source $::env(BANK_PLAN_TCL)
initialize_floorplan -die_area $plan_die -core_area $plan_die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Spine pins
plan_place_pins

# SRAM columns, in the order of their names (SRAM 0 lowest in the inner column)
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != [llength $plan_slots]} {
    error "floorplan: [llength $srams] SRAMs for [llength $plan_slots] slots"
}
foreach name $srams slot $plan_slots {
    lassign $slot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Stack gaps
# The gap between the two SRAMs of a column is a spacer for the upper one's
# lowest pins, not a channel. Its lower part is blocked on the horizontal
# layers over the whole column. The top 0.12 um stays open for 0.5 um at
# the pin edge, where those pins need their spacing, and is blocked beyond:
# left open, it was a channel through the column for the detailed router,
# whose wires then met the SRAM pin wiring at the column edge (run
# bank-route-6).
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set pin_clearance [expr {round(0.5 * $units)}]
foreach lower $srams {
    set lower_inst [$block findInst $lower]
    set lower_box [$lower_inst getBBox]
    foreach upper $srams {
        set upper_box [[$block findInst $upper] getBBox]
        if {[$upper_box xMin] != [$lower_box xMin] || [$upper_box yMin] <= [$lower_box yMax]} {
            continue
        }
        set top [expr {[$upper_box yMin] - round(0.12 * $units)}]
        if {[$lower_inst getOrient] eq "MY"} {
            set slit_x0 [$lower_box xMin]
            set slit_x1 [expr {[$lower_box xMax] - $pin_clearance}]
        } else {
            set slit_x0 [expr {[$lower_box xMin] + $pin_clearance}]
            set slit_x1 [$lower_box xMax]
        }
        foreach layer {M2 M3 M4} {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] $top
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                $slit_x0 $top $slit_x1 [$upper_box yMin]
        }
    }
}

# Corridor halves between the SRAM columns, for the SRAM-side registers.
# Without them the placer pulls those registers to the spine side, and
# every SRAM pin then crosses the gaps beside the inner column. The write
# register goes in the lower half and the read data register in the upper
# one, so that each group takes the gap nearest to it.
foreach {name box} [list corridor_write $plan_corridor_write corridor_read $plan_corridor_read] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
}

# Gap keep-outs
# Every wire between the corridor and the spine side crosses a gap beside
# the inner column on M2 or M4. No cell is placed there, so that no cell
# pin takes those tracks. The rows stay, because their rails are the only
# supply link between the corridor and the spine side below M5.
foreach box $plan_gaps {
    lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Rows, keep-outs and taps
# The halo cuts the rows around each SRAM, so no cell is placed there.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $plan_halo \
    -halo_width_y $plan_halo

# Top row keep-out
# The top row's ground rail lies on the die edge, where no strap via fits, so
# it is fed only in the upper gap, up to 44 um away. In bank-route-9 the root
# clock buffer beside the clock pin sat at its far end and dropped 5.4% of
# VSS there. No cell is placed in that row between its taps and end caps,
# and fill takes the rest.
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [expr {[$die yMax] - $row_height}]
set fixed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] >= $row_bottom && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend fixed [list [$box xMin] [$box xMax]]
    }
}
set x [$die xMin]
set top_keepouts 0
foreach span [lsort -integer -index 0 $fixed] {
    lassign $span x0 x1
    if {$x0 > $x} {
        odb::dbBlockage_create $block $x $row_bottom $x0 [$die yMax]
        incr top_keepouts
    }
    set x [expr {max($x, $x1)}]
}
if {$x < [$die xMax]} {
    odb::dbBlockage_create $block $x $row_bottom [$die xMax] [$die yMax]
    incr top_keepouts
}
puts "floorplan: $top_keepouts keep-outs in the top row beside [llength $fixed] fixed cells"

# Power grid
source flow/bank/pdn.tcl

# Macro legality: inside the core, on the manufacturing grid, no overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid} {
            error "floorplan: $name is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: $name lies outside the core"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "floorplan: $name overlaps another SRAM"
        }
    }
    lappend boxes $box
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
