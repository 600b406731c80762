source [file join [file dirname [info script]] .. flow icecap_me setup.tcl]

# a late register and a surplus of hold buffers, on a copy of the layout
read_corner_libraries
read_db $::env(CHECK_DB)
read_constraints
set block [ord::get_db_block]

set pins [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins]
set pin [lindex $pins 0]
for {set index 0} {$index < 12} {incr index} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $pin -buffer_name bad_delay_$index \
        -net_name bad_delay_$index
}

set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
set total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set total [expr {$total + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}
set count [expr {int(ceil(2.0 * $total * $hold_area_limit / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold_bad_$index
}
puts "bad case: 12 buffers ahead of [get_full_name $pin], $count more hold buffers"
write_db $::env(BAD_DB)
