source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_libraries
read_db $build_dir/2_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build_dir/3_groute_congestion.rpt

# overflow and channel use by routing area
set marks [landmarks $macro_columns]
set areas [routing_areas $marks [expr {[llength [lindex $macro_columns 0]] + 1}]]
write_guides $build_dir/3_groute.guide
report_overflow_by_area $build_dir/3_groute_congestion.rpt $areas $build_dir/3_groute_overflow.txt
report_channel_budget $build_dir/3_groute.guide $areas $vertical_layers $route_adjustments $build_dir/3_groute_channels.txt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_design_area
report_unit_slack $build_dir/3_groute_units.txt

write_db $build_dir/3_groute.odb
write_def $build_dir/3_groute.def
