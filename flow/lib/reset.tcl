# Distribution of a synchronized reset, built from its sinks up. The sinks are
# every load pin of the net that the synchronizer's bypass mux drives: the
# flip-flops' RESET_B and SET_B pins and the few data pins on the same net.
# Each level splits the pins below it by zone of the floorplan within its
# load, span and fanout and gives each group a buffer. A leaf buffer stands
# at the centre of its sinks, and a buffer of a higher level as far towards
# the mux as its load allows, so that the levels share the way from the mux.
# The last level is repeated until the pins left fit the root buffer at the
# mux, so every sink sees the same number of buffers.
#
# levels is a dict of {cell load span fanout} from the sinks up (load in pF
# at the slow corner, span in um of half perimeter), root is {cell load
# fanout}. Returns the count of buffers of each level.
proc build_reset_distribution {synchronizer marks levels root wire_cap} {
    set net [reset_sink_net $synchronizer]
    set prefix [reset_prefix $synchronizer]
    set origin [inst_centre [[$net getFirstOutput] getInst]]
    lassign $root root_cell root_load root_fanout

    # The timing-driven global placement leaves buffers on the net. They go,
    # and their loads return to the net.
    set buffers [buffers_below $net]
    move_clock_pins [lmap iterm [buffered_loads $net] {list 0 0 $iterm}] $net
    foreach inst $buffers {
        set output [[lindex [clock_cell_iterms $inst] 1] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    set items [clock_pin_items $net]
    set blocked [macro_keepouts $::macro_halo]
    set names [dict keys $levels]
    set built {}
    set level 0
    while {$level == 0 || [llength $items] > $root_fanout || [group_load $items $wire_cap $origin] > $root_load} {
        if {$level >= 12} {
            error "$synchronizer: no root within $root after $level levels"
        }
        set name [lindex $names [expr {min($level, [llength $names] - 1)}]]
        lassign [dict get $levels $name] cell load span fanout
        set groups [split_by_zone $items $marks $load $span $fanout $wire_cap]
        set next {}
        set index 0
        foreach group $groups {
            set inst [add_clock_cell $cell ${prefix}_${name}${level}_$index $group ""]
            # add_clock_cell marks its output a clock net; these are signals
            [[lindex [clock_cell_iterms $inst] 1] getNet] setSigType SIGNAL
            if {$level == 0} {
                place_at_centre $inst $group
            } else {
                place_cell $inst {*}[reach_towards $group $origin $load $wire_cap $blocked]
            }
            set input [lindex [clock_cell_iterms $inst] 0]
            lappend next [list {*}[inst_centre $inst] $input [pin_load $input]]
            incr index
        }
        lappend built ${name}$level [llength $groups]
        set items $next
        incr level
    }

    set root_inst [add_clock_cell $root_cell ${prefix}_root $items $net]
    [[lindex [clock_cell_iterms $root_inst] 1] getNet] setSigType SIGNAL
    place_cell $root_inst {*}$origin
    lappend built root 1
    return $built
}

# The point furthest along a route from a group's centre to the driver's
# place, in dbu, with the group's load within the limit, that lies on no
# macro or its halo. A route runs along one axis and then the other, as the
# wires do through the channels, and the better of the two is taken. Where
# both meet a macro at once, the buffer goes straight towards the driver and
# the legalizer finds it a site.
proc reach_towards {group origin load wire_cap blocked} {
    lassign [group_centre $group] x y
    set to $origin
    lassign $origin to_x to_y
    set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set best [list $x $y]
    set gain 0
    foreach corner [list [list $x $to_y] [list $to_x $y]] {
        for {set step 1} {$step <= 64} {incr step} {
            set along [expr {$distance * $step / 64.0}]
            set point [point_along [list $x $y] $corner $to $along]
            if {[group_load $group $wire_cap $point] > $load} {
                break
            }
            if {![point_blocked $point $blocked] && $along > $gain} {
                set best $point
                set gain $along
            }
        }
    }
    if {$gain == 0} {
        for {set step 64} {$step > 0} {incr step -1} {
            set point [list [expr {round($x + ($to_x - $x) * $step / 64.0)}] [expr {round($y + ($to_y - $y) * $step / 64.0)}]]
            if {[group_load $group $wire_cap $point] <= $load} {
                return $point
            }
        }
    }
    return $best
}

# The point `along` dbu from `from` on the route that runs to `corner` and
# on to `to`, one axis and then the other.
proc point_along {from corner to along} {
    lassign $from x y
    lassign $corner corner_x corner_y
    lassign $to to_x to_y
    set first [expr {abs($corner_x - $x) + abs($corner_y - $y)}]
    set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
    if {$along <= $first} {
        set share [expr {$first > 0 ? $along / $first : 0.0}]
        return [list [expr {round($x + ($corner_x - $x) * $share)}] [expr {round($y + ($corner_y - $y) * $share)}]]
    }
    set share [expr {($along - $first) / ($distance - $first)}]
    return [list [expr {round($corner_x + ($to_x - $corner_x) * $share)}] \
        [expr {round($corner_y + ($to_y - $corner_y) * $share)}]]
}

proc point_blocked {point boxes} {
    lassign $point x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# macro boxes grown by the halo, in dbu
proc macro_keepouts {halo} {
    set grow [dbu $halo]
    set boxes {}
    foreach inst [dict values [sram_instances $::sram_master]] {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
            [expr {[$box yMax] + $grow}]]
    }
    return $boxes
}

# cell names of a synchronizer's distribution: u_core_reset_sync gives core_reset
proc reset_prefix {synchronizer} {
    regsub {^u_(.*)_sync$} $synchronizer {\1} prefix
    return $prefix
}

proc reset_flop {synchronizer} {
    set flop [get_cells -quiet "$synchronizer.stage\\\[1\\\]*"]
    if {[llength $flop] != 1} {
        error "$synchronizer: [llength $flop] last stages found"
    }
    return $flop
}

# The net that drives a synchronizer's sinks: the output of the cell on the
# last stage's output, past any buffers, that reaches the most pins. That is
# the bypass mux, beside the scan chain's next cell.
proc reset_sink_net {synchronizer} {
    set flop [sta::sta_to_db_inst [reset_flop $synchronizer]]
    set best ""
    set most 0
    foreach iterm [buffered_loads [[$flop findITerm Q] getNet]] {
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set count [llength [buffered_loads [$output getNet]]]
            if {$count > $most} {
                set best [$output getNet]
                set most $count
            }
        }
    }
    if {$best eq ""} {
        error "$synchronizer: no reset net found"
    }
    return $best
}

# a property of an instance's Liberty cell, such as is_buffer
proc cell_is {inst property} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell $property]}]
}

# input pins below a net, through any buffers
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [lindex [clock_cell_iterms $inst] 1]
        if {[cell_is $inst is_buffer] && $output ne "" && [$output getNet] ne "NULL"} {
            lappend loads {*}[buffered_loads [$output getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc buffers_below {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [lindex [clock_cell_iterms $inst] 1]
        if {[$iterm isInputSignal] && [cell_is $inst is_buffer] && $output ne "" && [$output getNet] ne "NULL"} {
            lappend buffers $inst {*}[buffers_below [$output getNet]]
        }
    }
    return $buffers
}

# Buffer levels between a net and each pin below it, as {iterm levels}.
# Repair may have put pairs of inverters on the net, which count as levels
# too. Antenna diodes are no sinks.
proc reset_sink_levels {net {depth 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        set output [lindex [clock_cell_iterms $inst] 1]
        if {([cell_is $inst is_buffer] || [cell_is $inst is_inverter]) && $output ne "" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[reset_sink_levels [$output getNet] [expr {$depth + 1}]]
        } else {
            lappend sinks [list $iterm $depth]
        }
    }
    return $sinks
}

# latest arrival at a pin from a rising clock edge, rising or falling
proc latest_arrival {pin corner} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable text [list report_arrival {*}$scene -digits 4 $pin]
    set latest ""
    foreach line [split $text "\n"] {
        if {[regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $line -> name \
                rise_early rise_late fall_early fall_late]} {
            foreach value [list $rise_late $fall_late] {
                if {[string is double -strict $value] && ($latest eq "" || $value > $latest)} {
                    set latest $value
                }
            }
        }
    }
    if {$latest eq ""} {
        error "no arrival from a rising clock edge at $pin"
    }
    return $latest
}

# One line for each synchronized reset at one corner (none before the
# corners are defined): its sinks, the most buffers between the bypass mux
# and a sink, the latest arrival at a reset pin among the sinks after the
# synchronizer's clock pin, and the worst recovery slack of those pins.
proc report_reset_trees {synchronizers {corner ""}} {
    set scenes [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    foreach synchronizer $synchronizers {
        set flop [sta::sta_to_db_inst [reset_flop $synchronizer]]
        set clock_pin [get_full_name [sta::db_to_sta_pin [$flop findITerm CLK]]]
        set start [latest_arrival $clock_pin $corner]
        set latest ""
        set levels 0
        set reset_pins {}
        set sinks [reset_sink_levels [reset_sink_net $synchronizer]]
        foreach sink $sinks {
            lassign $sink iterm depth
            set levels [expr {max($levels, $depth)}]
            if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
                continue
            }
            set pin [sta::db_to_sta_pin $iterm]
            lappend reset_pins $pin
            set arrival [expr {[latest_arrival [get_full_name $pin] $corner] - $start}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        set recovery ""
        foreach path [find_timing_paths {*}$scenes -path_delay max -to $reset_pins -group_path_count 1 \
                -endpoint_path_count 1] {
            if {[$path check_role] eq "recovery" && ($recovery eq "" || [get_property $path slack] < $recovery)} {
                set recovery [get_property $path slack]
            }
        }
        if {$recovery eq ""} {
            error "$synchronizer: no recovery check on its [llength $reset_pins] reset pins"
        }
        puts [format "reset_tree %s sinks %d levels %d latest %.3f recovery %.3f" $synchronizer [llength $sinks] \
            $levels $latest $recovery]
    }
}

# On the routed layout a reset distribution's net can take far more wire than
# its level allowed for: the router led one round a crowded channel stub
# (2.48 mm for 0.60 mm between its pins), and a net between two vertical
# channels runs down one and up the other, past its half perimeter. The
# distributions are kept from repair, whose buffering of them against
# switching neighbours more than doubled their depth. A net with a load pin
# slower than pin_slew takes one buffer of buffer_cell before all its loads,
# halfway along the way from the driver to their centre (along one axis and
# then the other, the better of the two, clear of the macros), so that each
# half carries about half the wire. Returns the nets buffered and the nets
# whose pins changed.
proc buffer_slow_reset_nets {synchronizers buffer_cell pin_slew} {
    set block [ord::get_db_block]
    set blocked [macro_keepouts $::macro_halo]
    set buffered {}
    set nets {}
    foreach synchronizer $synchronizers {
        set prefix [reset_prefix $synchronizer]
        foreach net [concat [list [reset_sink_net $synchronizer]] \
            [lmap cell [get_cells -quiet ${prefix}_*] {[lindex [clock_cell_iterms [$block findInst [get_full_name $cell]]] 1] getNet}]] {
            if {[leaf_pin_slew $net] <= $pin_slew} {
                continue
            }
            set driver [$net getFirstOutput]
            set origin [inst_centre [$driver getInst]]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [list {*}[inst_centre [$iterm getInst]] $iterm]
                }
            }
            set place [halfway_clear [group_centre $loads] $origin $blocked]
            set name ${prefix}_split_[llength $buffered]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
            set output [odb::dbNet_create $block ${name}_out]
            lassign [clock_cell_iterms $inst] input out
            # the distribution is held against repair; this edit is the
            # flow's own, and the hold is given back after it
            set held [lmap item $loads {expr {[[[lindex $item 2] getInst] isDoNotTouch] ? [[lindex $item 2] getInst] : ""}}]
            $net setDoNotTouch 0
            foreach load_inst $held {
                if {$load_inst ne ""} {
                    $load_inst setDoNotTouch 0
                }
            }
            foreach item $loads {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $output
            }
            $out connect $output
            $input connect $net
            place_cell $inst {*}$place
            foreach load_inst $held {
                if {$load_inst ne ""} {
                    $load_inst setDoNotTouch 1
                }
            }
            foreach object [list $net $output $inst] {
                $object setDoNotTouch 1
            }
            lappend buffered [$net getName]
            lappend nets $net $output
        }
    }
    return [list buffered $buffered nets $nets]
}

# The point halfway along a route from `from` to `to` (in dbu) that lies on
# no macro or its halo, the route running along one axis and then the other;
# of the two routes, the one whose point lies nearer the halfway mark.
proc halfway_clear {from to blocked} {
    lassign $from x y
    lassign $to to_x to_y
    set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set best $from
    set miss $distance
    foreach corner [list [list $x $to_y] [list $to_x $y]] {
        for {set step 0} {$step <= 64} {incr step} {
            set along [expr {$distance * $step / 64.0}]
            set point [point_along [list $x $y] $corner $to $along]
            if {![point_blocked $point $blocked] && abs($along - $distance / 2.0) < $miss} {
                set best $point
                set miss [expr {abs($along - $distance / 2.0)}]
            }
        }
    }
    return $best
}
