source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

open_routed_layout 5_route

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

# The routed wires delay core_clk's large tree more than the small trees of
# reg_clk and pix_clk, which were balanced to it at the tree. Their roots are
# delayed again to core_clk's mean latency on the extracted layout, and the
# new cells routed.
read_extracted 5_eco
global_route -start_incremental
foreach clock {reg_clk pix_clk} {
    align_clock_root $clock core_clk slow $clock_delay_buffer $clock_align_offset
}
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1
read_extracted 5_eco
report_clock_trees {core_clk reg_clk pix_clk} slow

# Timing and limits in functional mode. The repair extracts on the max rules
# alone, so hold at the fast corner is kept with a margin, and sign-off reads
# a few slews up to 6% higher, so slew keeps one too.
repair_routed $extraction_rules.max.calibre $setup_margin $eco_hold_margin $routed_slew_margin $route_time_limit

read_extracted 5_eco
puts "after the repair"
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_eco.odb
