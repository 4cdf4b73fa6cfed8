# Top clock ECO on the routed database: clock-pin slew
#
# The tree is built for 55 ps at SS on estimated wires. In the crowded south end the routed leaves came out
# longer, and trm-route-5 had 13 register clock pins over the typical corner's 60 ps (72.5 ps at worst). The
# leaves are repaired on extracted wires toward 45 ps at SS, which keeps the typical corner under its limit.

source $::env(FLOW_DIR)/corner_views.tcl
source $::env(PNR_HOOKS)
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_wire_values
estimate_like_extraction $platform/rcx_patterns.rules

set reports $::env(STAGE_DIR)
extract_for_timing $platform/rcx_patterns.rules -allow_connection_faults
report_clock_skew -digits 1 > $reports/skew_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_clock_slew $platform/rcx_patterns.rules 45 [list \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -droute_time_limit 1200 \
    -output_drc $reports/clock_eco_drc.rpt \
    -verbose 1]

write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def

extract_for_timing $platform/rcx_patterns.rules -allow_connection_faults
report_clock_skew -digits 1 > $reports/skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
