# Parasitics of the routed partition at one corner

source flow/bank/load.tcl
read_db $::env(VIEWS_ODB)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
