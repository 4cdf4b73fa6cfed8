# Top detailed route, M2 to M7 (M1 only inside the cells' pins)

source $::env(FLOW_DIR)/corner_views.tcl
source $::env(PNR_HOOKS)
read_db $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_wire_values
estimate_like_extraction $platform/rcx_patterns.rules

# The route stops after 30 minutes with whatever markers are left, so that a stuck run still leaves a database
# to read the markers from.
set reports $::env(STAGE_DIR)
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -droute_time_limit 1800 \
    -output_drc $reports/droute_drc.rpt \
    -verbose 1

write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def
