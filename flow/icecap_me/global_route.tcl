source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_corner_libraries
read_db $build_dir/3_shift.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The trunk, spine and segment wires of each clock keep a free track either
# side (Floorplan, Clock trees).
create_ndr -name $clock_rule_name -spacing $clock_rule_spacing
set rule_nets {}
foreach clock {core_clk reg_clk pix_clk} {
    foreach stage $clock_rule_stages {
        lappend rule_nets {*}[get_nets -quiet ${clock}_${stage}*_out]
    }
}
foreach net $rule_nets {
    assign_ndr -ndr $clock_rule_name -net [get_full_name $net]
}
puts "clock nets with $clock_rule_name: [llength $rule_nets]"

# diodes at the SRAM pins
puts "antenna diodes at the SRAMs: [protect_macro_nets $sram_master $diode_cell $macro_halo]"
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

file delete $build_dir/4_groute_congestion.rpt $build_dir/4_groute_repaired_congestion.rpt
puts "global route: after the tree"

# Allowed to end congested, the router stops at the first round in which
# every gcell edge has free tracks, while its rounds still gain. Without that
# it goes on until they stop gaining.
global_route -congestion_iterations 150 -verbose \
    -congestion_report_file $build_dir/4_groute_congestion.rpt

# overflow and channel use by routing area
set marks [landmarks $macro_columns]
set areas [routing_areas $marks [expr {[llength [lindex $macro_columns 0]] + 1}]]
write_guides $build_dir/4_groute.guide
report_overflow_by_area [routed_report $build_dir/4_groute_congestion.rpt] $areas $build_dir/4_groute_overflow.txt
report_channel_budget $build_dir/4_groute.guide $areas $vertical_layers $route_adjustments $build_dir/4_groute_channels.txt

# antenna diodes on the global routes, with a margin below the ratios; the
# repair may also add repeaters, which the timing repair then sizes
repair_antennas $diode_cell -ratio_margin $antenna_margin

# timing on the global routes, then the routes of the nets that changed
estimate_parasitics -global_routing
global_route -start_incremental
set_max_fanout $max_fanout [current_design]

# The SRAM pin buffers stay fixed against removal, but the wires into them
# are long, so design repair may work on their nets here.
unset_dont_touch [get_cells pin_buffer_*]

# The test and scan enables are set free for the repair: their trees switch
# on the tester, and a constant net shows no slew to repair.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_dont_touch [get_cells scan_enable_*]
unset_dont_touch [get_nets scan_enable_*]
repair_limits -slew_margin $route_slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_dont_touch [get_cells pin_buffer_*]
repair_global_route_setup $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

# The routes of this session are the detailed router's guides. The router
# writes its congestion report only where overflow is left. Its rounds
# against the overflow that the repair leaves are limited as in the first
# route, since the default of a third as many left more overflow on
# crowded placements.
puts "global route: after repair"
clear_route_markers
global_route -end_incremental -congestion_iterations 150 -congestion_report_file $build_dir/4_groute_repaired_congestion.rpt

# Layer relief. Where an edge still overflows, its lower layer (met1 across,
# met2 upright) is full to the reserve while the layer above may have free
# tracks, and the router's layer assignment left the wire below. The net that
# crosses the edge on the lower layer in the longest run is moved to met3 and
# met4, which also have a third of its resistance, and the nets so moved are
# routed again. A round moves one net for each edge. A round that gains
# nothing, or loses a little, still leaves the next round other nets to
# move, and on the clock distribution's layout the last tracks went only in
# the thirteenth round. The relief ends when no overflow is left, when a
# round leaves more than the route after the repair had, after its last
# round, or when a round would take the nets moved past their bound. Moving
# thousands of nets so crowded the vias to met3 and met4 that detailed
# routing did not close on one placement draw (Global-route overflow, Layer
# relief), so the relief takes on the last few edges of a placement and no
# more.
set relief_report $build_dir/4_groute_repaired_congestion.rpt
set relief_guide $build_dir/4_groute_relief.guide
set lifted {}
set entries [congestion_entries $relief_report]
set start [tcl::mathop::+ 0 {*}[lmap entry $entries {dict get $entry overflow}]]
for {set round 1} {$round <= $relief_rounds && [llength $entries]} {incr round} {
    set before [tcl::mathop::+ 0 {*}[lmap entry $entries {dict get $entry overflow}]]
    write_guides $relief_guide
    set chosen [nets_to_lift $entries $relief_guide $relief_layers $lifted]
    file delete $relief_guide
    if {![llength $chosen]} {
        puts "relief round $round: no net to move at $before tracks"
        break
    }
    if {[llength $lifted] + [llength $chosen] > $relief_max_nets} {
        puts "relief round $round: [llength $chosen] nets to move at $before tracks, past the bound of $relief_max_nets nets; the overflow stays"
        break
    }
    foreach item $chosen {
        lassign $item name run entry
        puts [format "relief round %d: %s, %.1f um on the lower layer across %s edge at (%s)" \
            $round $name $run [dict get $entry kind] [join [lrange [dict get $entry box] 0 1] {, }]]
        lappend lifted $name
    }
    global_route -start_incremental
    route_on_layers [get_nets [lmap item $chosen {lindex $item 0}]] $relief_upper
    puts "global route: relief"
    file delete $relief_report
    clear_route_markers
    global_route -end_incremental -congestion_iterations 150 -congestion_report_file $relief_report
    set entries [congestion_entries $relief_report]
    set after [tcl::mathop::+ 0 {*}[lmap entry $entries {dict get $entry overflow}]]
    puts "relief round $round: [llength $chosen] nets moved, overflow $before -> $after tracks"
    if {$after > $start} {
        break
    }
}
puts "relief: [llength $lifted] nets on $relief_upper"
puts "global route: end"
write_guides $build_dir/4_groute_repaired.guide
report_overflow_by_area [routed_report $build_dir/4_groute_repaired_congestion.rpt] $areas \
    $build_dir/4_groute_repaired_overflow.txt
check_placement -verbose

estimate_parasitics -global_routing
report_corner_slacks $corners
report_clock_trees {core_clk reg_clk pix_clk} slow
report_hold_buffers hold*
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_design_area
report_unit_slack $build_dir/4_groute_units.txt
report_reset_trees $reset_synchronizers slow

write_db $build_dir/4_groute.odb
write_def $build_dir/4_groute.def
