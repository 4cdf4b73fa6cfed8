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
# lowest pins, not a channel. Blocking its lower part on the horizontal
# layers keeps global routes out of it and leaves those pins their spacing.
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
foreach lower $srams {
    set lower_box [[$block findInst $lower] getBBox]
    foreach upper $srams {
        set upper_box [[$block findInst $upper] getBBox]
        if {[$upper_box xMin] != [$lower_box xMin] || [$upper_box yMin] <= [$lower_box yMax]} {
            continue
        }
        set top [expr {[$upper_box yMin] - round(0.12 * $units)}]
        foreach layer {M2 M3 M4} {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] $top
        }
    }
}

# Corridor between the SRAM columns, for the SRAM-side registers. Without it
# the placer pulls them to the spine side, and every SRAM pin then crosses
# the gaps beside the inner column.
set corridor [odb::dbRegion_create $block corridor]
$corridor setRegionType INCLUSIVE
lassign [lmap value $plan_corridor {expr {round($value * $units)}}] x0 y0 x1 y1
odb::dbBox_create $corridor $x0 $y0 $x1 $y1

# Rows, keep-outs and taps
# The halo cuts the rows around each SRAM, so no cell is placed there.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $plan_halo \
    -halo_width_y $plan_halo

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
