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
# Each partition is placed on the 2.16 um grid of the plan and then moved south by the least amount that puts its
# M4 pins on the top's M4 tracks. Under MX and R180 a pin at 12 nm plus a multiple of 48 nm from the origin lands
# half a track off, so the flipped pairs move; the shift comes from the abstract's pins and the track grid.
proc pin_track_offsets {block inst} {
    set offsets {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { error "no tracks on [$layer getName] for [$inst getName]/[$mterm getName]" }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set axis y
        } else {
            set tracks [$grid getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set axis x
        }
        set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        dict set offsets "$axis [$layer getName]" [expr {($centre - [lindex $tracks 0]) % $step}] 1
    }
    return $offsets
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trm_bank"} continue
    if {![regexp {^u_bank(\d)$} [$inst getName] -> bank]} {
        error "partition instance [$inst getName] has no bank number"
    }
    lassign [dict get $bank_places $bank] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set shifts {}
    dict for {key found} [pin_track_offsets $block $inst] {
        lassign $key axis layer
        if {$axis eq "x" && [dict keys $found] ne "0"} {
            error "[$inst getName] at $orient: pins on $layer stand [dict keys $found] nm off its vertical tracks"
        }
        if {$axis eq "y"} { set shifts [concat $shifts [dict keys $found]] }
    }
    set shifts [lsort -unique $shifts]
    if {[llength $shifts] > 1} { error "[$inst getName] at $orient: no single shift puts its pins on tracks ($shifts nm)" }
    set shift [expr {[llength $shifts] ? [lindex $shifts 0] : 0}]
    if {$shift} {
        set y [expr {$y - double($shift) / $dbu}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        dict for {key found} [pin_track_offsets $block $inst] {
            if {[dict keys $found] ne "0"} { error "[$inst getName] still has pins off the [lindex $key 1] tracks" }
        }
    }
    $inst setPlacementStatus FIRM
    puts [format "floorplan: bank %d at %.3f %.3f %s, moved %d nm south onto the M4 tracks" $bank $x $y $orient $shift]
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

# Station regions
# The near station holds the return station of pairs 1 and 2 in channel 1, the mid station the request and
# return stations of pairs 3 and 4 in channel 2.
source $::env(FLOW_DIR)/stations.tcl
set mid_seeds [station_registers $block {u_mid_request_station.* u_mid_return_station.*}]
station_group $block mid_station $mid_region [station_members $block $mid_seeds]
set merge_gates [return_merge_gates $block u_near_return_station.* u_mid_return_station.* u_response_merge.*]
puts "return merge: [llength $merge_gates] gates"

# Return merge beside channel 1
# The merge's gates and their inverters stand in the spine within 25 um of the channel's centre, so that the mid
# station's lanes into them and the merged lanes out of them each stay one segment of at most about 200 um. Spread
# over the near station's spine, they stood down to 221 um, and those lanes took a repeater more or missed the
# slew limit (trm-place-29 to -31). Registers are left to the near station.
lassign $spine spine_x0 spine_x1
lassign [lindex $near_region 0] channel_x0 channel_y0 channel_x1 channel_y1
set channel_centre [expr {($channel_y0 + $channel_y1) / 2.0}]
set merge_region [list [list $spine_x0 [expr {$channel_centre - 25.0}] $spine_x1 [expr {$channel_centre + 25.0}]]]
station_group $block return_merge $merge_region [station_members $block $merge_gates 0]
set near_seeds [station_registers $block {u_near_return_station.*}]
station_group $block near_station $near_region [station_members $block $near_seeds]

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
