# Top floorplan

source $::env(FLOW_DIR)/read_views.tcl
read_verilog $::env(NETLIST)
link_design rhodonite_trm
read_mode_constraints
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(PLAN_TCL)

# Outline
initialize_floorplan -die_area $die_area -core_area $die_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trm_bank"} continue
    if {![regexp {^u_bank(\d)$} [$inst getName] -> bank]} {
        error "partition instance [$inst getName] has no bank number"
    }
    lassign [dict get $bank_places $bank] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Record-table SRAMs
set srams [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    $inst getName
}]]
if {[llength $srams] != [llength $sram_places]} {
    error "found [llength $srams] record-table SRAMs for [llength $sram_places] places"
}
foreach name $srams place $sram_places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# No rows under the port pins
# The supply straps on M5 stop short of the pins, which reach 0.4 um in on M5 and M7, so the rails of the lowest
# rows had no via to them over the width of a pin group. In trm-route-4 a buffer in the lowest row dropped 22.5 mV,
# where the rest of the south end dropped 8 mV at most. The rows below 1.08 um go, four rows of the south end.
set pin_keepout [expr {round(1.08 * $dbu)}]
set removed 0
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] < $pin_keepout} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed rows under the port pins removed"

# Port pins on the south edge
# Each pin is 0.4 um long and its centre stands 0.2 um in, so the shape starts at the die edge.
foreach {name layer x} $pin_places {
    set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.2] -pin_size [list $width 0.4]
}

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Taps
# The spine is only 10 um wide, so the halo around partitions is kept to one site pitch to leave it rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.54 -halo_width_y 0.54

# Power grid
source $::env(FLOW_DIR)/power_grid.tcl

# Mid station region
source $::env(FLOW_DIR)/mid_station.tcl
set region [odb::dbRegion_create $block mid_station]
foreach box $mid_region {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
}
set group [odb::dbGroup_create $region mid_station]
set members [mid_station_members $block]
foreach name [dict keys $members] { $group addInst [$block findInst $name] }
puts "mid station group: [dict size $members] cells"

# Spine and channel keep-outs
# Soft blockages keep placement out of the spine and the channels, which then hold only repair buffers.
foreach box $keepouts {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# Save
set out $::env(STAGE_DIR)
write_db $out/rhodonite_trm.odb
write_def $out/rhodonite_trm.def
report_design_area
