# worst slack and total negative slack of each corner, setup and hold
proc report_corner_slacks {corners} {
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set tns 0.0
            foreach path $paths {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            set wns 1e30
            foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set wns [expr {min($wns, [get_property $path slack])}]
            }
            puts [format "slack %-5s %-5s wns %8.3f tns %10.3f failing %d" $corner $check $wns $tns [llength $paths]]
        }
    }
}

# Clock latency at each edge-triggered register clock pin of a clock and at
# the clock pins of the macros, at one corner: the middle of the early and
# late rising arrival.
proc clock_sink_latencies {clock corner} {
    set clock [lindex [get_clocks $clock] 0]
    set head "([get_name $clock] ^) r "
    set latencies [dict create]
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [sta::db_to_sta_pin $iterm]
                if {[sta::is_clock $pin]} {
                    lappend pins $pin
                }
            }
        }
    }
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $latencies
}

proc latency_summary {latencies} {
    set values [dict values $latencies]
    if {![llength $values]} {
        return {0 0.0 0.0 0.0}
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}

# insertion delay and spread of each clock at each corner
proc report_clock_trees {clocks corners} {
    foreach corner $corners {
        foreach clock $clocks {
            lassign [latency_summary [clock_sink_latencies $clock $corner]] count least mean most
            puts [format "clock %-5s %-8s sinks %6d latency min %6.3f mean %6.3f max %6.3f spread %6.3f" \
                $corner $clock $count $least $mean $most [expr {$most - $least}]]
        }
    }
}

# Delays a clock's whole tree by a chain of buffers at its root, beside the
# first cells of the tree, until its mean latency is within half a buffer of
# the reference clock's, at the given corner.
proc balance_clock_root {clock reference corner buffer_cell} {
    set target [lindex [latency_summary [clock_sink_latencies $reference $corner]] 2]
    set port [get_ports [get_property [lindex [get_clocks $clock] 0] sources]]
    set added 0
    for {set round 0} {$round < 40} {incr round} {
        set mean [lindex [latency_summary [clock_sink_latencies $clock $corner]] 2]
        set net [[sta::sta_to_db_net [get_nets -of_objects $port]] getName]
        if {$round == 0} {
            set step 0.0
        }
        if {$target - $mean <= $step / 2.0} {
            break
        }
        set before $mean
        insert_buffer -buffer_cell $buffer_cell -net $net -location [net_load_centre $net] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        estimate_parasitics -placement
        set step [expr {[lindex [latency_summary [clock_sink_latencies $clock $corner]] 2] - $before}]
        incr added
    }
    puts [format "clock %s: %d buffers at the port, mean latency %.3f against %.3f of %s" $clock $added \
        [lindex [latency_summary [clock_sink_latencies $clock $corner]] 2] $target $reference]
    return $added
}

# cells of hold repair against all standard cells, by area
proc report_hold_buffers {pattern} {
    set hold 0.0
    set count 0
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set total [expr {$total + $area}]
        if {[string match $pattern [$inst getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    puts [format "hold buffers %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" $count $hold \
        [expr {100.0 * $hold / max($total, 1.0)}] $total]
}

# middle of a net's loads, in microns
proc net_load_centre {net_name} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [list [microns [expr {$x / max($count, 1)}]] [microns [expr {$y / max($count, 1)}]]]
}


# the routed layout as extracted at both corners, slow on the max rules and
# fast on the min rules; the SPEF files stay beside the database
proc read_extracted {prefix} {
    foreach corner $::corners rules {max min} {
        extract_parasitics -ext_model_file $::extraction_rules.$rules.calibre
        write_spef $::build_dir/${prefix}_$corner.spef
        read_spef -corner $corner $::build_dir/${prefix}_$corner.spef
    }
}


# rising arrival at a pin, the middle of early and late, at one corner
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> name early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "no rising arrival at $pin"
}

# On the routed and extracted layout, moves a clock's mean latency to within
# half a buffer's delay of the reference clock's plus offset, by more buffers
# of the chain that balance_clock_root built at its root or by fewer. The
# delay of one buffer is the chain's own, measured on the extracted wires. A
# buffer taken out hands its loads to its input net. The new cells are placed
# and the changed nets left for the incremental router. Returns the change
# in the count of buffers.
proc align_clock_root {clock reference corner buffer_cell offset} {
    set target [expr {[lindex [latency_summary [clock_sink_latencies $reference $corner]] 2] + $offset}]
    set mean [lindex [latency_summary [clock_sink_latencies $clock $corner]] 2]
    set total 0.0
    set chain [get_cells -quiet ${clock}_delay*]
    foreach cell $chain {
        set name [get_full_name $cell]
        set total [expr {$total + [pin_arrival $name/X $corner] - [pin_arrival $name/A $corner]}]
    }
    if {![llength $chain]} {
        error "$clock has no delay chain at its root"
    }
    set step [expr {$total / [llength $chain]}]
    set count [expr {max(-[llength $chain], int(round(($target - $mean) / $step)))}]
    set port [get_ports [get_property [lindex [get_clocks $clock] 0] sources]]
    for {set index 0} {$index < $count} {incr index} {
        set net [[sta::sta_to_db_net [get_nets -of_objects $port]] getName]
        insert_buffer -buffer_cell $buffer_cell -net $net -location [net_load_centre $net] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
    }
    for {set index 0} {$index < -$count} {incr index} {
        set port_net [sta::sta_to_db_net [get_nets -of_objects $port]]
        foreach iterm [$port_net getITerms] {
            set inst [$iterm getInst]
            if {[string match ${clock}_delay* [$inst getName]]} {
                set output [[$inst findITerm X] getNet]
                foreach load [$output getITerms] {
                    if {[$load getInst] ne $inst} {
                        $load disconnect
                        $load connect $port_net
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                break
            }
        }
    }
    puts [format "clock %s: mean latency %.3f against %.3f (%s and %.3f), %d buffers of %.3f ns added at the port" \
        $clock $mean $target $reference $offset $count $step]
    return $count
}
