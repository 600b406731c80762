# Repairs that use the router's own commands. The layout scripts call these
# procedures, so another router only needs this file written anew.

# slew, capacitance and fanout on every net, also those of ports held by
# set_case_analysis (test_mode and scan_en), which repair_design otherwise skips
proc repair_limits {args} {
    repair_design -case_ports {*}$args
}

# timing and limits on the extracted layout, routed again after each round
proc repair_routed {rules setup_margin hold_margin slew_margin route_limit} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -case_ports -slew_margin $slew_margin -cap_margin $slew_margin] \
        -route_args [list -droute_time_limit $route_limit]
}

# limits on the extracted layout, routed again after each round, with setup
# held and no hold repair; used after the shift-mode hold repair, whose new
# buffers' nets the detailed router may lead round the crowded search region
proc repair_routed_limits {rules setup_margin slew_margin route_limit} {
    repair_routed_timing -rounds 2 -skip_hold -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -case_ports -slew_margin $slew_margin -cap_margin $slew_margin] \
        -route_args [list -droute_time_limit $route_limit]
}

# Setup on the global routes, on the cells of failing paths alone. By default
# the repair sizes all cells together, most of them on paths that met
# (RSZ-9969), and moves cells along late paths and off sagging rails; in the
# crowded datapath stubs those moves changed the overflow of the route after
# the repair by a hundred tracks and more.
proc repair_global_route_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves
}

# Nets kept to a range of routing layers, which the global and detailed
# routers and the repairs keep to as far as they can; the global router's
# incremental route that follows routes them again.
proc route_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# The global router keeps the congestion markers of a route in the database
# and writes them into the report of a later route that ends without overflow
# (GRT-1279). Clearing them first leaves such a route without a report.
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}
