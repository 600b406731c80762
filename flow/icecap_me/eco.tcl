source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_corner_libraries
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

# the routed layout as extracted
proc read_extracted {} {
    foreach corner $::corners rules {max min} {
        extract_parasitics -ext_model_file $::extraction_rules.$rules.calibre
        write_spef $::build_dir/5_eco_$corner.spef
        read_spef -corner $corner $::build_dir/5_eco_$corner.spef
    }
}

read_extracted
puts "before the repair"
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "antenna nets before the repair: [check_antennas]"

# Fillers leave no room for new cells, so they come out for the repair.
remove_fillers

# Routing delays the tree most in the crowded centre, so the routed trees
# are evened out first.
repair_routed_clocks $extraction_rules.max.calibre $routed_clock_skew $route_time_limit

# The test and scan enable trees switch on the tester, but the constraints
# hold them constant, and a constant net shows no slew. They are repaired
# for slew and load alone with the enables set free, since timing them free
# would also time the reset bypass and the scan paths in functional mode.
read_extracted
unset_case_analysis [get_ports {test_mode scan_en}]
global_route -start_incremental
repair_limits -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1
read_constraints
set_propagated_clock [all_clocks]

# Timing and limits in functional mode. The repair extracts on the max rules
# alone, so hold at the fast corner is kept with a margin.
repair_routed $extraction_rules.max.calibre $setup_margin $eco_hold_margin $route_time_limit

# shift mode keeps hold and removal checks that functional mode leaves out
read_constraints $shift_sdc_file
set_propagated_clock [all_clocks]
repair_routed $extraction_rules.max.calibre $setup_margin $eco_hold_margin $route_time_limit

# The router cures antennas to the exact ratio, so they are repaired once
# more with a margin, since sign-off extracts the wires a little larger.
puts "antenna diodes: [repair_antennas $diode_cell -ratio_margin $antenna_margin]"
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1

# fillers and supplies again
filler_placement $filler_cells
global_connect
check_supplies $power_net $ground_net
check_placement -verbose

read_constraints
set_propagated_clock [all_clocks]
read_extracted
puts "after the repair"
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_buffers hold*
puts "antenna nets after the repair: [check_antennas]"
detailed_route -check_only -output_drc $build_dir/5_eco_drc.rpt

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
