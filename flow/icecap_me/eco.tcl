source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_corner_libraries
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

read_extracted 5_eco
puts "before the repair"
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "antenna nets before the repair: [check_antennas]"

# Fillers leave no room for new cells, so they come out for the repair.
remove_fillers

# Routing delays the tree most in the crowded centre, so the routed trees
# are evened out first.
repair_routed_clocks $extraction_rules.max.calibre $routed_clock_skew $route_time_limit

# Timing and limits in functional mode. The repair extracts on the max rules
# alone, so hold at the fast corner is kept with a margin, and sign-off reads
# a few slews up to 6% higher, so slew keeps one too.
repair_routed $extraction_rules.max.calibre $setup_margin $eco_hold_margin $routed_slew_margin $route_time_limit

read_extracted 5_eco
puts "after the repair"
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_eco.odb
