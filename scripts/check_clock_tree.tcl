source [file join [file dirname [info script]] .. flow icecap_me setup.tcl]

source [file join [file dirname [info script]] check_results.tcl]

foreach name {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL  input: no file in $name"
        exit 1
    }
}

# limits of the project, or latency, skew and hold area share from
# CHECK_LIMITS for the self test
if {[info exists ::env(CHECK_LIMITS)]} {
    lassign $::env(CHECK_LIMITS) clock_latency_limit clock_skew_limit hold_area_limit
}

# the routed layout at the slow corner, with its extracted parasitics
read_corner_libraries
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CHECK_SPEF)

# How a clock passes a cell from one input pin, by the cell's Liberty view:
# {tree OUTPUT INVERTS} for a buffer or an inverter, from its output function,
# {gate OUTPUT INVERTS} for a clock gate, from the arcs of its clock pin since
# its output has a state function only, {sink} for any other cell, and {} for
# a cell without outputs (an antenna diode).
set clock_cells [dict create]
proc clock_cell {master pin} {
    if {[dict exists $::clock_cells $master/$pin]} {
        return [dict get $::clock_cells $master/$pin]
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
        error "no Liberty view of $master"
    }
    set inputs {}
    set outputs {}
    foreach port [get_lib_pins -of_objects $cell] {
        switch [get_property $port direction] {
            input { lappend inputs [get_name $port] }
            output { lappend outputs $port }
        }
    }
    set found sink
    if {![llength $outputs]} {
        set found {}
    } elseif {[get_property $cell is_clock_gate]} {
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set role] ne "combinational" || [[$arc_set from] bus_name] ne $pin} {
                continue
            }
            set senses {}
            foreach arc [$arc_set timing_arcs] {
                lappend senses [expr {[$arc from_edge_name] ne [$arc to_edge_name]}]
            }
            if {[llength [lsort -unique $senses]] != 1} {
                error "$master has no single sense from $pin"
            }
            set found [list gate [[$arc_set to] bus_name] [lindex $senses 0]]
        }
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set output [lindex $outputs 0]
        set function [string map {" " "" "(" "" ")" ""} [get_property $output function]]
        if {$function eq $pin} {
            set found [list tree [get_name $output] 0]
        } elseif {$function eq "!$pin"} {
            set found [list tree [get_name $output] 1]
        } else {
            error "$master has the function '$function', neither a buffer nor an inverter"
        }
    }
    dict set ::clock_cells $master/$pin $found
    return $found
}

# inversions from each clock port to its register, latch, clock gate and
# SRAM clock pins
set odd_sinks 0
set odd_by_clock [dict create core_clk 0]
set odd_example ""
set sink_counts {}
foreach clock {core_clk reg_clk pix_clk} {
    if {[catch {get_ports [get_property [lindex [get_clocks $clock] 0] sources]} port] || ![llength $port]} {
        puts "FAIL  input: no port for $clock"
        exit 1
    }
    set queue [list [list [sta::sta_to_db_net [get_nets -of_objects $port]] 0]]
    set seen [dict create]
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[catch {clock_cell [[$inst getMaster] getName] $pin} found]} {
                puts "FAIL  input: $found, at [$inst getName]/$pin on $clock"
                exit 1
            }
            lassign $found role output inverts
            if {$role in {gate sink}} {
                incr sinks
                if {$inversions % 2} {
                    incr odd_sinks
                    dict incr odd_by_clock $clock
                    if {$odd_example eq ""} {
                        set odd_example "[get_full_name [sta::db_to_sta_pin $iterm]] ($clock, inversions $inversions)"
                    }
                }
            }
            if {$role in {tree gate}} {
                lappend queue [list [[$inst findITerm $output] getNet] [expr {$inversions + $inverts}]]
            }
        }
    }
    if {!$sinks} {
        puts "FAIL  input: no clock pins reached from the port of $clock"
        exit 1
    }
    lappend sink_counts "$sinks of $clock"
}
if {$odd_sinks} {
    result 0 clock_polarity "$odd_sinks clock pins after an odd number of inversions, such as $odd_example"
} else {
    result 1 clock_polarity "every clock pin after an even number of inversions: [join $sink_counts {, }]"
}

# insertion delay and skew of core_clk at every register and macro clock pin
set latencies [clock_sink_latencies core_clk slow]
set macro_pins 0
foreach pin [dict keys $latencies] {
    if {[regexp {/clk[01]$} $pin]} {
        incr macro_pins
    }
}
lassign [latency_summary $latencies] count least mean most
# Clock pins after an odd number of inversions are not timed from the
# rising edge; the polarity item above has failed on them, so they count
# towards the floor here.
if {$count + [dict get $odd_by_clock core_clk] < $clock_sinks_min || $macro_pins != $clock_macro_pins} {
    puts "FAIL  input: $count clock pins of core_clk timed, $macro_pins of them on macros"
    exit 1
}
set latest ""
set earliest ""
dict for {pin latency} $latencies {
    if {$latency == $most} {
        set latest $pin
    }
    if {$latency == $least} {
        set earliest $pin
    }
}
result [expr {$most <= $clock_latency_limit}] insertion_delay \
    [format "%.3f ns at most (%s), mean %.3f, over %d pins; limit %.3f" $most $latest $mean $count $clock_latency_limit]
result [expr {$most - $least <= $clock_skew_limit}] skew \
    [format "%.3f ns from %s to %s; limit %.3f" [expr {$most - $least}] $earliest $latest $clock_skew_limit]

# hold buffers against all standard cells, by area
set hold 0.0
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold [expr {$hold + $area}]
    }
}
if {$total <= 0.0} {
    puts "FAIL  input: no standard cells"
    exit 1
}
result [expr {$hold / $total <= $hold_area_limit}] hold_buffers \
    [format "%.0f um2, %.2f%% of %.0f um2 of standard cells; limit %.2f%%" $hold [expr {100.0 * $hold / $total}] \
        $total [expr {100.0 * $hold_area_limit}]]

puts [format "measured %.3f %.3f %.5f" $most [expr {$most - $least}] [expr {$hold / $total}]]

if {$failures} {
    puts "$failures of 4 clock tree checks failed"
    exit 1
}
puts "all clock tree checks passed"
