# Top detailed route, M2 to M7 (M1 only inside the cells' pins)

source $::env(FLOW_DIR)/corner_views.tcl
source $::env(PNR_HOOKS)
read_db $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_wire_values
estimate_like_extraction $platform/rcx_patterns.rules

# No wall-clock limit: a limit makes the result depend on the machine's speed, since the router changes what it
# routes again in the last quarter of it. The iteration bound still ends a stuck run with a database to read.
set reports $::env(STAGE_DIR)
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/droute_drc.rpt \
    -verbose 1

write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def
