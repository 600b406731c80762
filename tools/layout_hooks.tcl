# Repairs that use the router's own commands. The layout scripts call these
# procedures, so another router only needs this file written anew.

# slew, capacitance and fanout on every net, also those of ports held by
# set_case_analysis (test_mode and scan_en), which repair_design otherwise skips
proc repair_limits {args} {
    repair_design -case_ports {*}$args
}

# timing and limits on the extracted layout, routed again after each round
proc repair_routed {rules setup_margin hold_margin route_limit} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args {-case_ports} \
        -route_args [list -droute_time_limit $route_limit]
}
