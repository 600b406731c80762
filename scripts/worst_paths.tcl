foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# high fan-out nets get buffers by gain, as placement would give them
set channel [open $::env(DONT_USE)]
set_dont_use [read $channel]
close $channel
repair_design -pre_placement

# endpoints by unit, the first level of the flat instance name
set endpoints [dict create]
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set unit "(ports)"
    } else {
        set unit "(top)"
        set dot [string first . $name]
        if {$dot > 0 && [string range $name 0 1] eq "u_"} {
            set unit [string range $name 0 [expr {$dot - 1}]]
        }
    }
    dict lappend endpoints $unit $pin
}

set report [open $::env(REPORT) w]
puts $report "netlist $::env(NETLIST), [llength [get_cells *]] cells after buffering"
puts $report "setup at [lindex $::env(LIBS) 0], ideal clocks, wire load model, constraints $::env(SDC)"
puts $report ""
puts $report "unit summary"
puts $report [format "%-20s %9s %8s  %s" unit slack failing "worst path"]

set details ""
foreach unit [lsort [dict keys $endpoints]] {
    set pins [dict get $endpoints $unit]
    set worst [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        puts $report [format "%-20s %9s %8s  %s" $unit - - "no timed endpoint"]
        continue
    }
    # path ends die at the next search, so read them first
    set slack 1e30
    foreach path_end $worst {
        if {[get_property $path_end slack] < $slack} {
            set slack [get_property $path_end slack]
            set start [get_full_name [get_property $path_end startpoint]]
            set end [get_full_name [get_property $path_end endpoint]]
        }
    }
    set failing [llength [find_timing_paths -to $pins -path_delay max -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%-20s %9.3f %8d  %s -> %s" $unit $slack $failing $start $end]
    append details "\n==== $unit\n"
    with_output_to_variable text [list report_checks -to $pins -path_delay max \
        -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3]
    append details $text
}
puts $report $details
close $report
