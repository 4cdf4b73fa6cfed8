# Top placement

source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/mid_station.tcl
read_db $::env(FLOORPLAN_ODB)
read_mode_constraints
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

# Spread for the scan order
set density $::env(PLACE_DENSITY)
global_placement -density $density -skip_io
source $::env(FLOW_DIR)/scan_stitch.tcl

# Placement by wire length
# The timing-driven mode buffered the spine buses several times over against the partitions' output limits, so
# buffering is left to repair, whose buffers are then sorted into or out of the mid station.
set block [ord::get_db_block]
global_placement -density $density
update_mid_station_group $block
detailed_placement
estimate_parasitics -placement

# Electrical repair
# Case analysis holds scan_en in functional mode, and repair leaves a held net unbuffered, so the case is
# lifted while repair builds the enable's buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
update_mid_station_group $block
detailed_placement

# Setup repair before the clock tree
repair_timing -setup -setup_margin 0
update_mid_station_group $block
detailed_placement
repair_timing -setup -setup_margin 0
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
