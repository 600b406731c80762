source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# The shift-mode hold repair and its routes come after the functional repair,
# and the detailed router detours some of the new buffers' nets in the crowded
# search region, where their slew is then over the limit. Limits are repaired
# once more on the extracted layout in functional mode, with setup held and no
# hold repair.
open_routed_layout 5_eco_shift

read_extracted 5_eco_limits
puts "before the repair"
report_corner_slacks $corners

# The test and scan enables are set free for the repair and its reports, as
# in the global route stage. Their trees switch on the tester, and sign-off
# judges their slew, which a net held constant does not show.
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
repair_routed_limits $extraction_rules.max.calibre $routed_setup_margin $routed_slew_margin $route_time_limit

# The leaves split in the repair stage and the repairs since then can leave a
# leaf with a clock pin over the split's limit (run draw_margins, draw 3:
# 0.254 ns at ss, 151 ps at sign-off's typical corner). Such leaves take a
# larger size, and their nets are routed again.
read_extracted 5_eco_limits
global_route -start_incremental
set upsized [upsize_slow_leaves core_clk $clock_cell_sizes $clock_split_slew]
puts "core_clk leaf buffers upsized for clock-pin slew: [dict get $upsized resized], still over: [dict get $upsized over]"
# A reset distribution's net that routing led past its slew limit takes a
# buffer halfway; the distributions stay held against the repairs, which
# would buffer them against switching neighbours as well (run test_enables).
set reset_split [buffer_slow_reset_nets $reset_synchronizers $reset_split_cell $reset_split_slew]
puts "reset nets buffered for slew: [llength [dict get $reset_split buffered]] [dict get $reset_split buffered]"
foreach net [concat [dict get $upsized nets] [dict get $reset_split nets]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_placement
global_route -end_incremental
if {[dict get $upsized resized] || [llength [dict get $reset_split buffered]]} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $route_time_limit -verbose 1
}

place_fillers
global_connect
check_supplies $power_net $ground_net
check_placement -verbose

read_extracted 5_eco_limits
puts "after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_corner_slacks $corners
report_hold_buffers hold*
puts "antenna nets after the repair: [check_antennas]"
detailed_route -check_only -output_drc $build_dir/5_eco_drc.rpt

write_db $build_dir/5_eco_limits.odb
