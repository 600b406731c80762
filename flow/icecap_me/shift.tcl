source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_corner_libraries
read_db $build_dir/3_cts.odb

# Shift mode times the three clocks as one and keeps the hold and removal
# checks that functional mode leaves out (resets, crossings), so hold is
# repaired here too.
set ::clock_tree_built 1
read_constraints $shift_sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slacks $corners
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slacks $corners
report_checks -path_delay min -group_path_count 5 -digits 3
report_hold_buffers hold*

write_db $build_dir/3_shift.odb
write_def $build_dir/3_shift.def
