# trm_bank global routing and repair on routed wire estimates

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
source $::env(PNR_HOOKS)
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/bank.sdc
set_propagated_clock [all_clocks]
source flow/bank/rc.tcl
estimate_like_extraction $platform/rcx_patterns.rules

# Global route
# A quarter of the vertical layers is held back for the detailed router, as
# on the kit's stock blocks. The horizontal layers keep 15%, because the
# gaps beside the inner SRAM column, where every corridor wire turns, hold
# few cell pins to reach.
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair, with the routes updated where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/groute_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build/groute.odb
write_def $build/groute.def
write_guides $build/groute.guide
