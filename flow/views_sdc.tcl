# Constraints of one mode as they apply to the routed layout of a level

source $::env(VIEWS_LOAD)
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port delays count from the register nearest the mean clock arrival, which the SDC finds on the
# built tree, so the written file names that register's clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_SDC_OUT)
