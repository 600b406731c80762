source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_corner_libraries
read_db $build_dir/2_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

# The regions have served the placement. The tree builder and the legalizer
# would keep every new cell out of them, and they cover the whole central
# channel, so they go before the tree.
release_regions

# distributions of core_clk, reg_clk and pix_clk
set marks [landmarks $macro_columns]
foreach clock {core_clk reg_clk pix_clk} {
    puts "$clock distribution: [build_clock_distribution $clock $marks $clock_stages $clock_spine_levels \
        $clock_gate_pattern $clock_wire_cap]"
}
puts "gate test enables: [buffer_gate_test_enables $clock_gate_pattern $scan_enable_buffer $max_fanout gate_test_enable]"
detailed_placement

# early branches slowed by smaller cell sizes
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees {core_clk reg_clk pix_clk} slow
foreach clock {core_clk reg_clk pix_clk} {
    puts "$clock cells resized: [balance_clock_sizes $clock slow $clock_gate_pattern $clock_cell_sizes $clock_size_margin \
        $clock_sink_slew]"
}
detailed_placement

# Port budgets follow the tree, so the constraints are read again with the
# tree in place.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# reg_clk is timed against core_clk as one clock, and in shift mode all three
# clocks are, so the other two trees are delayed at their roots to core_clk's
# mean latency
balance_clock_root reg_clk core_clk slow $clock_delay_buffer
balance_clock_root pix_clk core_clk slow $clock_delay_buffer
detailed_placement
estimate_parasitics -placement
report_clock_trees {core_clk reg_clk pix_clk} $corners
foreach clock {core_clk reg_clk pix_clk} {
    report_clock_stages $clock slow $clock_gate_pattern
}

# setup at the slow corner, hold at both, with buffers only
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies $power_net $ground_net

estimate_parasitics -placement
report_corner_slacks $corners
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_trees {core_clk reg_clk pix_clk} $corners
report_clock_skew -digits 3
report_hold_buffers hold*
report_design_area
report_reset_trees $reset_synchronizers slow

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
