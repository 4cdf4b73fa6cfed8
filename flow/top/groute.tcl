# Global route of the placed top, for congestion and for slack on routed lengths and layers

source $::env(FLOW_DIR)/read_views.tcl
read_db $::env(PLACED_ODB)
read_mode_constraints
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $::env(STAGE_DIR)
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/worst_slack.rpt
report_tns -digits 1 >> $reports/worst_slack.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/setup_paths.rpt
