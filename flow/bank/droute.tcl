# trm_bank detailed routing, M2 to M5 (M1 only inside the cells' pins)

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
source $::env(PNR_HOOKS)
read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc constraints/bank.sdc
set_propagated_clock [all_clocks]
source flow/bank/rc.tcl
estimate_like_extraction $platform/rcx_patterns.rules

file mkdir $build/reports
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M5 \
    -output_drc $build/reports/droute_drc.rpt \
    -verbose 1

write_db $build/droute.odb
write_def $build/droute.def
