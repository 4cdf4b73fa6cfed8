# Layout tool words for the top's timing ECO beyond those of layout.tcl
#
# Only the ECO and last-violation stages read this file, so that a change here
# reruns those stages, not the whole back end.

# Timing repair on a routed design, as repair_on_routes in layout.tcl, whose
# repair of the slew and load limits also keeps the given share of each slew
# limit in hand, in percent. Every round that gains is kept: in closure-5 the
# router could not fit the first rounds' cells into the spine, and the
# rounds stopped at -26.4 ps after too small a gain; keeping every gain took
# the same database to -5.0 ps.
proc repair_on_routes_with_slew_margin {rules setup_margin hold_margin slew_margin route_options} {
    repair_routed_timing -all_gains \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -allow_connection_faults] \
        -design_args [list -slew_margin $slew_margin] \
        -route_args $route_options
}

# Drops the layer range that the given nets were held to, so that the router
# may take any layer for them
proc free_nets_of_layers {nets} {
    if {![llength $nets]} return
    set_net_routing -reset [lmap net $nets { sta::find_net [$net getName] }]
}
