# Top placement

source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/spine_nets.tcl
source $::env(FLOW_DIR)/spine_repeaters.tcl
source $::env(PNR_HOOKS)
read_db $::env(FLOORPLAN_ODB)
read_mode_constraints
set_wire_values
repair_for_limits_only
set_routing_layers -signal M2-M7 -clock M4-M7

# Spread for the scan order
set density $::env(PLACE_DENSITY)
global_placement -density $density -skip_io
source $::env(FLOW_DIR)/scan_stitch.tcl

# Placement by wire length
# The timing-driven mode buffered the spine buses several times over against the partitions' output limits, so
# the flow buffers them itself once the cells are placed.
set block [ord::get_db_block]
global_placement -density $density

# Station regions and keep-outs lifted
# The station regions and the soft blockages over the spine and channels only steer global placement. The
# layout tool keeps every cell outside a group out of its region, and repair would have no room for the repeaters
# and pin buffers that the spine needs beside the partition pins.
foreach station {near_station mid_station return_merge} {
    odb::dbGroup_destroy [$block findGroup $station]
    odb::dbRegion_destroy [$block findRegion $station]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
detailed_placement

# Spine repeaters
# Repair put a repeater every 64 um of spine bus, whatever length limit it had, and the spine cannot take the pins
# of so many cells. The buses get one repeater per channel instead, and repair leaves them alone.
insert_spine_repeaters $block [spine_nets $block 50]
detailed_placement

# Channel repeaters held in their columns
# Legalization after the route stage's hold repair pushed the columns of channel 1 aside for the near station's
# hold buffers, into clumps of up to 226 repeaters in 10 um that the router could not reach (trm-place-40). Once
# legal, the channel repeaters keep their places, and repair may still size them.
foreach inst [$block getInsts] {
    if {[string match spine_repeater* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Spine buses on M6 and M7
# Only M7 runs north over the partitions. Left to itself the router fills M3 and M5 of the 10 um spine with the
# long buses, which leaves no tracks for the pin connections there. Nets with every pin in the spine keep the whole
# range: in trm-route-13, 1,494 of them (station launches into pin repeaters, entries and landings) crossed the
# stations' spine 480 to 690 at a time on M7, which has 156 tracks there.
set spine_buses [nets_leaving_spine $block [spine_nets $block 50]]
keep_nets_on_layers $spine_buses M6-M7
puts "spine buses on M6 and M7: [llength $spine_buses] nets"
estimate_parasitics -placement

# Electrical repair
# Case analysis holds scan_en in functional mode, and repair leaves a held net unbuffered, so the case is
# lifted while repair builds the enable's buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair before the clock tree
# The spine buses keep their dont_touch mark, because setup repair cut them into 64 um pieces again when it was
# lifted, and their repeaters may be sized. Repair aims 100 ps past the clock because the global routes of the
# spine buses run longer than their estimates where they converge on the pins.
estimate_parasitics -placement
repair_timing -setup -setup_margin 100
detailed_placement
check_placement

# Reports
set reports $::env(STAGE_DIR)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/worst_slack.rpt
report_tns -digits 1 >> $reports/worst_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

# Stage checks
source $::env(FLOW_DIR)/stage_checks.tcl

# Save
write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def
write_verilog $reports/rhodonite_trm.v
