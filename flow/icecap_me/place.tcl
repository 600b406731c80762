source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_libraries
read_db $build_dir/1_floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routability-driven placement widens cells where the global routes crowd.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Legalization takes the partial blockages at the channel mouths as full
# ones, so they go once the global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getInstance] eq "NULL"} {
        odb::dbBlockage_destroy $blockage
    }
}

# A tie output has no diffusion in the cell's view, so a long tie net reads as
# an unprotected antenna. Each load gets its own tie cell beside it, which
# repair keeps apart from then on.
repair_tie_fanout -separation 1

# scan chains by location; every endpoint is constrained from here on
set chains [stitch_scan_chains $scan_chains $scan_band_width $lockup_cell $scan_out_gate $scan_domains]
write_scan_chains $build_dir/scan_chains.txt $chains
set scan_buffers [buffer_by_location [port_net scan_en] $scan_enable_buffer $max_fanout scan_enable]
puts "scan enable buffers: $scan_buffers"

# Repair would take the enable tree for a constant net and the scan output
# gates for constants, so the scan cells stay as built.
set_dont_touch [get_cells {scan_enable_* scan_lockup_* scan_out_gate_*}]
set_dont_touch [get_nets scan_enable_*]
check_constraints

# a buffer at every port; test_mode is held constant in functional use, so
# buffer_ports leaves it out and it gets its own
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net [[port_net test_mode] getName] -buffer_name test_mode_port \
    -net_name test_mode_port

# read data registers level with their macro pins
set read_cells [place_read_registers $sram_master $macro_halo]
puts "read data cells at their pins: $read_cells"

# buffers at the SRAM address and mask pins, whose slew limit no cell meets
set pin_buffers [buffer_sram_pins $sram_master {addr0* wmask0* addr1*} $pin_buffer $macro_halo]
puts "SRAM pin buffers: $pin_buffers"
set_dont_touch [get_cells pin_buffer_*]

# Each synchronized reset gets a tree of buffers from its sinks up, which
# repair leaves as built: repair by fanout and slew led its net from sink to
# sink in a chain. The tree's levels keep within the limits by their settings.
set marks [landmarks $macro_columns]
foreach synchronizer $reset_synchronizers {
    puts "$synchronizer distribution: [build_reset_distribution $synchronizer $marks $reset_levels $reset_root \
        $reset_wire_cap]"
    set_dont_touch [get_cells [reset_prefix $synchronizer]_*]
    set_dont_touch [get_nets [reset_prefix $synchronizer]_*]
}

# Other high-fanout nets get buffer trees, not chains: the bound holds in the
# layout only, the constraints set none. The test_mode net is held constant
# by the constraints but switches on the tester, so it is repaired too.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin

set_placement_padding -masters $padded_cells -left 1 -right 1
puts "loose cells into their regions: [adopt_loose_cells]"
detailed_placement

# ideal clocks; the tree and its latencies come later
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
puts "loose cells into their regions: [adopt_loose_cells]"
detailed_placement
check_placement -verbose
check_macros $macro_columns $read_sides
global_connect
check_supplies $power_net $ground_net

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_unit_slack $build_dir/2_place_units.txt
report_reset_trees $reset_synchronizers

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v
