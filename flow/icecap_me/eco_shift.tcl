source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# Shift mode keeps hold and removal checks that functional mode leaves out
# (resets, crossings). Its constraints are read in a session of their own,
# since the functional ones' exceptions would stay in force.
open_routed_layout 5_eco $shift_sdc_file

read_extracted 5_eco_shift
puts "before the repair"
report_corner_slacks $corners

# Hold is repaired step by step: the routed repair reads shift mode's setup
# 22 ns short where the timer finds every path met by 18 ns, and undoes its
# hold rounds.
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1

# The router cures antennas to the exact ratio, so they are repaired once
# more with a margin, since sign-off extracts the wires a little larger.
puts "antenna diodes: [repair_antennas $diode_cell -ratio_margin $antenna_margin]"
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1

# fillers and supplies again
place_fillers
global_connect
check_supplies $power_net $ground_net
check_placement -verbose

read_extracted 5_eco_shift
puts "after the repair"
report_corner_slacks $corners
report_hold_buffers hold*
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "antenna nets after the repair: [check_antennas]"
detailed_route -check_only -output_drc $build_dir/5_eco_drc.rpt

write_db $build_dir/5_eco_shift.odb
write_def $build_dir/5_eco_shift.def
