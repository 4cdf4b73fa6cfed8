# Global route of the placed top, for congestion and for slack on routed lengths and layers

source $::env(FLOW_DIR)/read_views.tcl
source $::env(FLOW_DIR)/spine_nets.tcl
source $::env(PNR_HOOKS)
read_db $::env(PLACED_ODB)
read_mode_constraints
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

# Spine buses on M6 and M7, found again on the repaired netlist
set spine_buses [spine_nets [ord::get_db_block] 50]
keep_nets_on_layers $spine_buses M6-M7
puts "spine buses on M6 and M7: [llength $spine_buses] nets"

set reports $::env(STAGE_DIR)
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt -guide_file $reports/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/worst_slack.rpt
report_tns -digits 1 >> $reports/worst_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
