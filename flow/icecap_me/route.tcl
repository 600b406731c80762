source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_corner_libraries
read_db $build_dir/4_groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The scan cells were kept from repair; the router may now move their wires
# and cure antennas on them.
unset_dont_touch [get_cells {scan_enable_* scan_lockup_* scan_out_gate_* pin_buffer_*}]
unset_dont_touch [get_nets scan_enable_*]

# The detailed route follows the global routes that the last stage left
# after its repair, whose overflow it reported. A fresh global route here
# would end elsewhere.
read_guides $build_dir/4_groute_repaired.guide
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/5_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_time_limit $route_time_limit -verbose 1

# filler cells after the route, then the supplies of every cell
place_fillers
global_connect
check_supplies $power_net $ground_net
check_antennas
detailed_route -check_only -output_drc $build_dir/5_route_drc.rpt

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
