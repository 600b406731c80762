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

# Where registers are spread, the routed wires of the gated branches run
# longer than the placement's estimate. A late gate copy of core_clk hands
# its farthest leaf buffer to another copy of its gate, a leaf buffer whose
# far clock pins have a slow edge is split in two, and the changed nets are
# routed again before the sizes are balanced (Floorplan, Clock trees).
global_route -start_incremental
set moves [rehome_late_leaves core_clk slow $clock_gate_pattern $clock_rehome_aim $clock_routed_size_margin]
puts "core_clk leaf buffers moved to other gate copies: [dict get $moves leaves]"
set splits [split_slow_leaves core_clk $clock_gate_pattern $clock_split_slew]
puts "core_clk leaf buffers split: [dict get $splits leaves], with drivers of their own: [dict get $splits drivers]"
foreach net [concat [dict get $moves nets] [dict get $splits nets]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1

# Routing delays the distributions most in the crowded centre, so on the
# extracted layout their early branches are slowed again by cell size. The
# routed wires delay core_clk's large distribution more than the small ones
# of reg_clk and pix_clk, which were balanced to it at the tree, so their
# roots are delayed again to core_clk's mean latency, and the changed cells
# routed.
read_extracted 5_eco
global_route -start_incremental
foreach clock {core_clk reg_clk pix_clk} {
    puts "$clock cells resized: [balance_clock_sizes $clock slow $clock_gate_pattern $clock_cell_sizes \
        $clock_routed_size_margin $clock_sink_slew 1]"
}
puts "core_clk delay buffers on early branches: [delay_early_clock_branches core_clk slow $clock_gate_pattern \
    $clock_spread_aim $clock_routed_size_margin $clock_lag_buffer]"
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

# A gate copy or mid buffer that still brings a sink after the aim hands
# that sink's leaf to a copy of itself, and the changed nets are routed
# again ahead of the timing repair.
global_route -start_incremental
set relieved [relieve_late_drivers core_clk slow $clock_gate_pattern $clock_relief_aim]
puts "core_clk late drivers relieved by a copy: [dict get $relieved copies]"
foreach net [dict get $relieved nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_placement
global_route -end_incremental
if {[dict get $relieved copies]} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $route_time_limit -verbose 1
}
read_extracted 5_eco
report_clock_trees {core_clk reg_clk pix_clk} slow

# Timing and limits in functional mode. The repair extracts on the max rules
# alone, so hold at the fast corner is kept with a margin, and sign-off reads
# a few slews up to 6% higher, so slew keeps one too.
repair_routed $extraction_rules.max.calibre $routed_setup_margin $eco_hold_margin $routed_slew_margin $route_time_limit

read_extracted 5_eco
puts "after the repair"
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_eco.odb
