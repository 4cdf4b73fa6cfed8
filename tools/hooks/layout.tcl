# Layout tool options beyond plain OpenROAD, for the flow scripts
#
# The flow passes its targets here; another tool set replaces this file and
# returns its own words for them, or none.

# Clock tree: a bound on skew, so that the tree builder does not spend skew
# on data paths, and the slew aimed at on register clock pins
proc tree_limit_options {skew slew} {
    list -max_skew $skew -max_slew $slew
}

# Wire estimates from placement and global routes calibrated to the kit's
# extraction rules, so that repair before detailed routing sees the same
# loads as the extracted layout
proc estimate_like_extraction {rules} {
    set_extraction_rules_file $rules
}

# Layers that the router and repairs keep the given nets to; the ways into
# pins may leave them, and nets behind new buffers take the range over
proc keep_nets_on_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers [lmap net $nets { sta::find_net [$net getName] }]
}

# Extraction that the timer reads at once; the layout tool otherwise keeps
# timing on its estimates until the parasitics come back through a file
proc extract_for_timing {rules args} {
    extract_parasitics -ext_model_file $rules {*}$args -for_timing
}

# Detailed-routing options that route the given nets first
proc route_first_options {nets} {
    if {![llength $nets]} {
        return {}
    }
    list -first_nets $nets
}

# Timing repair on a routed design: repair on extracted wires, route the
# changed nets again and extract, in rounds; a round that makes timing worse
# is taken back. Hold repair may use the cells that the caller frees.
proc repair_on_routes {rules setup_margin hold_margin route_options} {
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -allow_connection_faults] \
        -route_args $route_options
}

# Extraction for timing that keeps its result where the router left an open
# or a short, for reports and views of a layout that may still carry a marker
proc extract_for_timing_despite_faults {rules} {
    extract_for_timing $rules -allow_connection_faults
}

# Whether the placed and globally routed design will route clean, judged on
# a copy routed without timing; the crowded places go to the report, the
# worst first, in the form of a DRC report
proc routability_check {report} {
    set clean [check_routability -allow_congestion -report_file $report]
    puts "routability: [expr {$clean ? {clean} : {not clean}}], see $report"
    return $clean
}

# Repairs that buffer for the constraints' limits only, not against the
# coupling of switching neighbours on nets into or over hardened blocks,
# which no limit asks for; the setting is kept in the database
proc repair_for_limits_only {} {
    set_signoff_parts -noise_cures 0
}
