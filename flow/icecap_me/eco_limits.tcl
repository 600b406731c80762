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
