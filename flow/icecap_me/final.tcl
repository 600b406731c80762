source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_corner_libraries
read_db $build_dir/5_eco_limits.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# slow corner on the max rules, fast on the min rules
foreach corner $corners rules {max min} {
    extract_parasitics -ext_model_file $extraction_rules.$rules.calibre
    write_spef $build_dir/6_final_$corner.spef
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}

report_corner_slacks $corners
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_trees {core_clk reg_clk pix_clk} $corners
foreach clock {core_clk reg_clk pix_clk} {
    report_clock_stages $clock slow $clock_gate_pattern
}
report_hold_buffers hold*
report_design_area
check_antennas
report_reset_trees $reset_synchronizers slow
