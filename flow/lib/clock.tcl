# Clock distribution of one clock, built from its sinks up. Every sink is
# reached through the same stages: the root inverter at the clock pin, the
# spine inverters, which branch in two at each level of a balanced tree along
# the middle of the central channel, a segment inverter at a spine end, a tap
# inverter, a copy of the sink's clock gate or, for the free registers and
# macro pins, a mid buffer, and last a leaf buffer among the sinks. The
# spine's ends are equally far from the junction in its middle, so the
# branches above the segments have the same wires and loads. A sink sees
# spine_levels + 3 inversions, so the settings keep spine_levels odd.
#
# levels is a dict of {cell load span fanout} for leaf, gate, mid, tap and
# segment (load in pF at the slow corner, span in um of half perimeter), of
# {cell fanout} for spine, where the fanout bounds the segment inverters on
# one inverter of the last spine level, and of a cell for root. Returns the
# count of cells of each stage.
proc build_clock_distribution {clock marks levels spine_levels gate_pattern wire_cap} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    set root_net [$port getNet]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set core [$block getCoreArea]

    # leaf buffers over the registers and macro pins, behind the clock gates
    # and on the clock itself
    lassign [dict get $levels leaf] leaf_cell leaf_load leaf_span leaf_fanout
    set gates {}
    set free {}
    foreach item [clock_pin_items $root_net] {
        set inst [[lindex $item 2] getInst]
        if {[string match $gate_pattern [[$inst getMaster] getName]]} {
            lappend gates $inst
        } else {
            lappend free $item
        }
    }
    set leaves 0
    foreach net [concat [list $root_net] [lmap gate $gates {[$gate findITerm GCLK] getNet}]] {
        set items [expr {$net eq $root_net ? $free : [clock_pin_items $net]}]
        foreach group [split_by_zone $items $marks $leaf_load $leaf_span $leaf_fanout $wire_cap] {
            place_at_centre [add_clock_cell $leaf_cell ${clock}_leaf_$leaves $group $net] $group
            incr leaves
        }
    }

    # gate copies over the leaf buffers of each gate, and mid buffers over
    # those of the free registers, so that every leaf buffer has one cell
    # between it and the taps
    lassign [dict get $levels gate] - gate_load gate_span gate_fanout
    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set index 0
        foreach group [split_by_zone [clock_pin_items $output] $marks $gate_load $gate_span $gate_fanout $wire_cap] {
            if {$index == 0} {
                place_at_centre $gate $group
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                move_clock_pins $group $net
                place_at_centre $copy $group
                incr copies
            }
            incr index
        }
    }
    lassign [dict get $levels mid] mid_cell mid_load mid_span mid_fanout
    set free {}
    foreach item [clock_pin_items $root_net] {
        if {![string match $gate_pattern [[[[lindex $item 2] getInst] getMaster] getName]]} {
            lappend free $item
        }
    }
    set mids 0
    foreach group [split_by_zone $free $marks $mid_load $mid_span $mid_fanout $wire_cap] {
        place_at_centre [add_clock_cell $mid_cell ${clock}_mid_$mids $group $root_net] $group
        incr mids
    }
    set built [list leaf $leaves gate_copies $copies mid $mids]

    # taps among the leaf cells
    lassign [dict get $levels tap] tap_cell tap_load tap_span tap_fanout
    set index 0
    foreach group [split_by_zone [clock_pin_items $root_net] $marks $tap_load $tap_span $tap_fanout $wire_cap] {
        place_at_centre [add_clock_cell $tap_cell ${clock}_tap_$index $group $root_net] $group
        incr index
    }
    lappend built tap $index

    # The spine's ends are spread evenly over the core's width. Each tap goes
    # to the end nearest its zone's channel, or to its own x in the central
    # channel, and the taps of one end and zone are shared out among segment
    # inverters that stand at the end.
    set spine_y [dbu [expr {([dict get $marks central_bottom] + [dict get $marks central_top]) / 2.0}]]
    set left [$core xMin]
    set width [expr {[$core xMax] - $left}]
    set ends [expr {1 << $spine_levels}]
    set step [expr {$width / (2.0 * $ends)}]
    set by_end [dict create]
    foreach item [clock_pin_items $root_net] {
        set zone [clock_zone $marks [lindex $item 0] [lindex $item 1]]
        set x [lindex $item 0]
        if {$zone ne "central"} {
            regexp {^ch(\d+)_} $zone -> channel
            set x [dbu [expr {([dict get $marks ch${channel}_left] + [dict get $marks ch${channel}_right]) / 2.0}]]
        }
        set end [expr {min($ends - 1, max(0, int(($x - $left) / (2.0 * $step))))}]
        dict lappend by_end [list $end $zone] $item
    }
    lassign [dict get $levels segment] segment_cell segment_load segment_span segment_fanout
    set waiting [dict create]
    set index 0
    foreach key [lsort [dict keys $by_end]] {
        set end [lindex $key 0]
        set x [expr {round($left + (2 * $end + 1) * $step)}]
        foreach group [split_by_load [dict get $by_end $key] $segment_load $segment_span $segment_fanout $wire_cap \
                [list $x $spine_y]] {
            set cell [add_clock_cell $segment_cell ${clock}_segment_$index $group ""]
            place_cell $cell $x $spine_y
            dict lappend waiting $end [$cell findITerm A]
            incr index
        }
    }
    lappend built segment $index

    # spine levels from the ends up to the junction; the inverter that drives
    # a branch stands at the branch's parent point
    lassign [dict get $levels spine] spine_cell spine_fanout
    set count 0
    for {set level $spine_levels} {$level > 0} {incr level -1} {
        set parents [dict create]
        set parent_step [expr {$width / double(1 << $level)}]
        dict for {point inputs} $waiting {
            set parent [expr {$point / 2}]
            set x [expr {round($left + (2 * $parent + 1) * $parent_step)}]
            set branches [expr {$level == $spine_levels ? int(ceil(double([llength $inputs]) / $spine_fanout)) : 1}]
            for {set branch 0} {$branch < $branches} {incr branch} {
                set name ${clock}_spine${level}_${point}_$branch
                set cell [odb::dbInst_create $block [[ord::get_db] findMaster $spine_cell] $name]
                set net [odb::dbNet_create $block ${name}_out]
                $net setSigType CLOCK
                [$cell findITerm Y] connect $net
                foreach input [lrange $inputs [expr {$branch * [llength $inputs] / $branches}] \
                        [expr {($branch + 1) * [llength $inputs] / $branches - 1}]] {
                    $input connect $net
                }
                place_cell $cell $x $spine_y
                dict lappend parents $parent [$cell findITerm A]
                incr count
            }
        }
        set waiting $parents
    }
    lappend built spine $count

    # root inverter at the clock pin
    set root [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $levels root]] ${clock}_root]
    set net [odb::dbNet_create $block ${clock}_root_out]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach input [dict get $waiting 0] {
        $input connect $net
    }
    [$root findITerm A] connect $root_net
    place_cell $root $pin_x [expr {[$core yMax] - [[$root getMaster] getHeight]}]
    lappend built root 1

    # A cell with a single load would carry almost none and come early by
    # most of a stage, as does a lone sink's branch (an SRAM clock pin in a
    # corner of the die). Such a cell moves halfway towards its driver, from
    # the taps down, so that the branch's wire is shared among its stages.
    set moved 0
    foreach stage {tap gate leaf} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {$stage eq "gate" ? !([string match ${clock}_mid* $name] || [string match $gate_pattern \
                    [[$inst getMaster] getName]]) : ![string match ${clock}_${stage}* $name]} {
                continue
            }
            lassign [clock_cell_iterms $inst] input output
            if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set loads [clock_pin_items [$output getNet]]
            set driver [[$input getNet] getFirstOutput]
            if {[llength $loads] != 1 || $driver eq "NULL" || ![string match ${clock}_* [[$driver getInst] getName]]} {
                continue
            }
            lassign [group_centre [list [inst_centre [$driver getInst]] [lindex $loads 0]]] x y
            place_cell $inst $x $y
            incr moved
        }
    }
    lappend built moved $moved
    return $built
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock cell driving the pins of items, its input on net when one is
# given. Its output net takes the cell's name with _out added, since a
# netlist reader refuses a cell and a wire of one name.
proc add_clock_cell {cell name items net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        } elseif {[$iterm isInputSignal] && $net ne ""} {
            $iterm connect $net
        }
    }
    move_clock_pins $items $output
    return $inst
}

proc place_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc place_at_centre {inst items} {
    place_cell $inst {*}[group_centre $items]
}

proc move_clock_pins {items net} {
    foreach item $items {
        set iterm [lindex $item 2]
        if {[$iterm getNet] eq $net} {
            continue
        }
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
}

# clock input pins on a net, as {x y iterm load}, in dbu and pF
proc clock_pin_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend items [list $x $y $iterm [pin_load $iterm]]
    }
    return $items
}

# input capacitance of a pin at the slow corner, by master and pin
proc pin_load {iterm} {
    set key "[[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    if {![info exists ::pin_loads($key)]} {
        set port [[sta::db_to_sta_pin $iterm] liberty_port]
        set ::pin_loads($key) [get_property $port capacitance]
    }
    return $::pin_loads($key)
}

# The part of the floorplan a point lies in: the central channel, or the
# north or south part of the channel nearest to it (channel 0 and the last
# are the edge strips). Macro clock pins by the die's edges go to the nearest
# channel.
proc clock_zone {marks x y} {
    set x [microns $x]
    set y [microns $y]
    if {$y >= [dict get $marks central_bottom] && $y <= [dict get $marks central_top]} {
        return central
    }
    set side [expr {$y > [dict get $marks central_top] ? "n" : "s"}]
    set nearest 0
    set distance 1e30
    for {set channel 0} {[dict exists $marks ch${channel}_left]} {incr channel} {
        set west [dict get $marks ch${channel}_left]
        set east [dict get $marks ch${channel}_right]
        set gap [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0.0)}]
        if {$gap < $distance} {
            set distance $gap
            set nearest $channel
        }
    }
    return ch${nearest}_$side
}

# Groups of items that keep to one zone each, within load, span and fanout.
# A zone that would not fill half a group joins the central channel, which
# every channel opens into, since its few sinks would otherwise get a group
# of their own, and a lightly loaded cell comes early.
proc split_by_zone {items marks load span fanout wire_cap} {
    set zones [dict create]
    foreach item $items {
        dict lappend zones [clock_zone $marks [lindex $item 0] [lindex $item 1]] $item
    }
    foreach zone [dict keys $zones] {
        if {$zone ne "central" && [group_load [dict get $zones $zone] $wire_cap] < $load / 2.0} {
            dict lappend zones central {*}[dict get $zones $zone]
            dict unset zones $zone
        }
    }
    set groups {}
    foreach zone [lsort [dict keys $zones]] {
        lappend groups {*}[merge_small_groups [split_by_load [dict get $zones $zone] $load $span $fanout $wire_cap] \
            $load $fanout $wire_cap]
    }
    return $groups
}

# A cut can leave a group of one or two pins. Each group under half the load
# joins the nearest group by centre with which it stays within the load and
# fanout.
proc merge_small_groups {groups load fanout wire_cap} {
    set loads [lmap group $groups {group_load $group $wire_cap}]
    set centres [lmap group $groups {group_centre $group}]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        if {![llength $group] || [lindex $loads $index] >= $load / 2.0} {
            continue
        }
        lassign [lindex $centres $index] x y
        set others {}
        for {set other 0} {$other < [llength $groups]} {incr other} {
            if {$other != $index && [llength [lindex $groups $other]]} {
                lassign [lindex $centres $other] ox oy
                lappend others [list $other [expr {abs($ox - $x) + abs($oy - $y)}]]
            }
        }
        foreach candidate [lrange [lsort -integer -index 1 $others] 0 7] {
            set other [lindex $candidate 0]
            set merged [concat [lindex $groups $other] $group]
            set merged_load [group_load $merged $wire_cap]
            if {$merged_load <= $load && [llength $merged] <= $fanout} {
                lset groups $other $merged
                lset loads $other $merged_load
                lset centres $other [group_centre $merged]
                lset groups $index {}
                break
            }
        }
    }
    set kept {}
    foreach group $groups {
        if {[llength $group]} {
            lappend kept $group
        }
    }
    return $kept
}

proc group_centre {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Load of a group: its pins and a wire estimate from the half perimeter of
# its box, the driver's place included when given, grown with the pin count
# as a Steiner tree grows.
proc group_load {items wire_cap {driver {}}} {
    set load 0.0
    foreach item $items {
        set load [expr {$load + [lindex $item 3]}]
    }
    set points $items
    if {[llength $driver]} {
        lappend points $driver
    }
    lassign [item_box $points] width height
    set factor [expr {max(1.0, 0.45 * sqrt([llength $points] + 1))}]
    return [expr {$load + $wire_cap * [microns [expr {$width + $height}]] * $factor}]
}

proc item_box {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Splits items into groups within the load (pF), span (half perimeter, um)
# and fanout. A part over a limit is cut across the longer side of its box
# into as many groups as its load, pins and span ask for, shared out at the
# cut in proportion, so that the groups come out near the limits and not at
# half of them.
proc split_by_load {items load span fanout wire_cap {driver {}}} {
    lassign [item_box $items] width height
    set count [llength $items]
    set estimate [group_load $items $wire_cap $driver]
    set extent [microns [expr {$width + $height}]]
    if {$count < 2 || ($count <= $fanout && $extent <= $span && $estimate <= $load)} {
        return [list $items]
    }
    set parts [expr {max(2, int(ceil($estimate / $load)), int(ceil(double($count) / $fanout)),
        int(ceil($extent / $span)))}]
    set parts [expr {min($parts, $count)}]
    set first [expr {$parts / 2}]
    set cut [expr {max(1, min($count - 1, round(double($count) * $first / $parts)))}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    return [concat [split_by_load [lrange $sorted 0 [expr {$cut - 1}]] $load $span $fanout $wire_cap $driver] \
        [split_by_load [lrange $sorted $cut end] $load $span $fanout $wire_cap $driver]]
}

# Branches that come early for their light load get smaller sizes of their
# cells' families, so that the sinks close up to the latest by drive
# strength. Stages go from the segments down. The aim is the clock's latest
# sink less margin, since a smaller cell gains more delay from the routed
# wire than a larger one. A cell whose latest sink comes more than margin
# before the aim takes the smaller size that brings that sink latest within
# the aim, with its own output slew within its stage's slowest, and a leaf
# buffer's within sink_slew, which holds the clock pins to the typical
# corner's limit. At light loads a smaller size can be the faster one. With
# restore set, a cell whose latest sink comes after the aim takes back the
# larger size of its family that brings that sink earliest, since the sizes
# chosen on the placement's estimate can leave a branch late once routed.
# Returns the count of cells resized.
proc balance_clock_sizes {clock corner gate_pattern families margin sink_slew {restore 0}} {
    set block [ord::get_db_block]
    set latencies [clock_sink_latencies $clock $corner]
    set target [expr {[lindex [latency_summary $latencies] 3] - $margin}]
    set gates {}
    if {$clock eq "core_clk"} {
        foreach inst [$block getInsts] {
            if {[string match $gate_pattern [[$inst getMaster] getName]]} {
                lappend gates [$inst getName]
            }
        }
    }
    set resized 0
    foreach stage {segment tap gate leaf} {
        set names [lmap cell [get_cells -quiet ${clock}_${stage}*] {get_full_name $cell}]
        if {$stage eq "gate"} {
            set names [concat $gates [lmap cell [get_cells -quiet ${clock}_mid*] {get_full_name $cell}]]
        }
        if {![llength $names]} {
            continue
        }
        set slew_limit [tcl::mathfunc::max {*}[lmap name $names {clock_cell_slew $name}]]
        if {$stage eq "leaf"} {
            set slew_limit [expr {min($slew_limit, $sink_slew)}]
        }
        foreach name $names {
            set inst [$block findInst $name]
            set latest ""
            foreach sink [clock_branch_sinks [[lindex [clock_cell_iterms $inst] 1] getNet]] {
                if {[dict exists $latencies $sink] && ($latest eq "" || [dict get $latencies $sink] > [dict get $latencies $latest])} {
                    set latest $sink
                }
            }
            if {$latest eq ""} {
                continue
            }
            set arrival [clock_edge_arrival $latest $corner]
            if {$restore && $arrival > $target} {
                set earlier 1
            } elseif {$arrival < $target - $margin} {
                set earlier 0
            } else {
                continue
            }
            set sizes {}
            foreach family $families {
                set at [lsearch -exact $family [[$inst getMaster] getName]]
                if {$at >= 0} {
                    set sizes [expr {$earlier ? [lrange $family [expr {$at + 1}] end] \
                        : [lreverse [lrange $family 0 [expr {$at - 1}]]]}]
                }
            }
            set kept [$inst getMaster]
            foreach size $sizes {
                $inst swapMaster [[ord::get_db] findMaster $size]
                set value [clock_edge_arrival $latest $corner]
                if {$earlier ? $value < $arrival
                        : $value <= $target && $value > $arrival && [clock_cell_slew $name] <= $slew_limit} {
                    set kept [$inst getMaster]
                    set arrival $value
                }
            }
            if {[$inst getMaster] ne $kept} {
                $inst swapMaster $kept
            }
            if {[lsearch -exact $sizes [$kept getName]] >= 0} {
                incr resized
            }
        }
    }
    return $resized
}

# input and output pins of a clock cell
proc clock_cell_iterms {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {A CLK}} {
            set input $iterm
        } elseif {$pin in {X Y GCLK}} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# register and macro clock pins below a clock net, by full name
proc clock_branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [lindex [clock_cell_iterms [$iterm getInst]] 1]
        if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend sinks {*}[clock_branch_sinks [$output getNet]]
        } else {
            lappend sinks [get_full_name [sta::db_to_sta_pin $iterm]]
        }
    }
    return $sinks
}

proc clock_cell_pins {name} {
    return [list [get_pins -quiet [list $name/A $name/CLK]] [get_pins -quiet [list $name/Y $name/X $name/GCLK]]]
}

proc clock_cell_delay {name corner} {
    lassign [clock_cell_pins $name] input output
    return [expr {[clock_edge_arrival [get_full_name $output] $corner] - [clock_edge_arrival [get_full_name $input] $corner]}]
}

proc clock_cell_slew {name} {
    return [get_property [lindex [clock_cell_pins $name] 1] slew_max]
}

# Delay of each stage of a clock's distribution at one corner: for the cells
# of each stage, the least, mean and most of the arrival at the output less
# that at the input (rising clock edge, either transition), and the slowest
# input slew. Clock gates are found by their master.
proc report_clock_stages {clock corner gate_pattern} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $gate_pattern [[$inst getMaster] getName]]} {
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match ${clock}_* [[$driver getInst] getName]]} {
                lappend gates [$inst getName]
            }
        }
    }
    foreach stage {root spine segment tap mid gate leaf} {
        set delays {}
        set slews {}
        set names [expr {$stage eq "gate" ? $gates : [lmap cell [get_cells -quiet ${clock}_${stage}*] {get_full_name $cell}]}]
        foreach name $names {
            set output [get_pins -quiet [list $name/Y $name/X $name/GCLK]]
            set input [get_pins -quiet [list $name/A $name/CLK]]
            if {![llength $output] || ![llength $input]} {
                continue
            }
            lappend delays [expr {[clock_edge_arrival [get_full_name $output] $corner] \
                - [clock_edge_arrival [get_full_name $input] $corner]}]
            lappend slews [get_property $input slew_max]
        }
        if {![llength $delays]} {
            continue
        }
        set total 0.0
        foreach delay $delays {
            set total [expr {$total + $delay}]
        }
        puts [format "stage %-5s %-8s %-8s cells %5d delay min %6.3f mean %6.3f max %6.3f input slew max %6.3f" \
            $corner $clock $stage [llength $delays] [tcl::mathfunc::min {*}$delays] \
            [expr {$total / [llength $delays]}] [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::max {*}$slews]]
    }
}

# arrival at a pin from the clock's rising edge, rising or falling, the
# middle of early and late
proc clock_edge_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $line -> name \
                rise_early rise_late fall_early fall_late]} {
            if {[string is double -strict $rise_early]} {
                return [expr {($rise_early + $rise_late) / 2.0}]
            }
            if {[string is double -strict $fall_early]} {
                return [expr {($fall_early + $fall_late) / 2.0}]
            }
        }
    }
    error "no arrival from the rising clock edge at $pin"
}

# Branches whose cells are at their smallest sizes can still come early by
# more than the spread allows. From the segments down, a cell whose earliest
# sink comes before the clock's latest sink less spread gets a delay buffer
# on its input, placed beside it, if its latest sink then stays margin or
# more before the clock's latest; a buffer that would take it past that is
# taken out again. Each stage is timed afresh, so a cell below an early
# branch that was delayed is judged on the delayed arrivals. Returns the
# count of buffers.
proc delay_early_clock_branches {clock corner gate_pattern spread margin buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    foreach stage {segment tap gate leaf} {
        set latencies [clock_sink_latencies $clock $corner]
        set latest [lindex [latency_summary $latencies] 3]
        set floor [expr {$latest - $spread}]
        set aim [expr {$latest - $margin}]
        set names [lmap cell [get_cells -quiet ${clock}_${stage}*] {get_full_name $cell}]
        if {$stage eq "gate"} {
            set names [lmap cell [get_cells -quiet ${clock}_mid*] {get_full_name $cell}]
            foreach inst [$block getInsts] {
                if {[string match $gate_pattern [[$inst getMaster] getName]]} {
                    lappend names [$inst getName]
                }
            }
        }
        foreach name $names {
            set inst [$block findInst $name]
            lassign [clock_cell_iterms $inst] input output
            if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set early ""
            set late ""
            foreach sink [clock_branch_sinks [$output getNet]] {
                if {![dict exists $latencies $sink]} {
                    continue
                }
                set value [dict get $latencies $sink]
                if {$early eq "" || $value < [dict get $latencies $early]} {
                    set early $sink
                }
                if {$late eq "" || $value > [dict get $latencies $late]} {
                    set late $sink
                }
            }
            if {$early eq "" || [dict get $latencies $early] >= $floor} {
                continue
            }
            set net [$input getNet]
            set pin [get_full_name [sta::db_to_sta_pin $input]]
            set before [$block getInsts]
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins [list $pin] \
                -location [lmap value [inst_centre $inst] {microns $value}] -buffer_name ${clock}_lag -net_name ${clock}_lag
            if {[clock_edge_arrival $late $corner] <= $aim} {
                incr added
                continue
            }
            # too much: the cell goes back on its input net
            set buffer [[$input getNet] getFirstOutput]
            set buffer_inst [$buffer getInst]
            set lag_net [$input getNet]
            $input disconnect
            $input connect $net
            odb::dbInst_destroy $buffer_inst
            odb::dbNet_destroy $lag_net
        }
    }
    return $added
}

# On the extracted layout, a leaf buffer whose slowest clock pin passes
# pin_slew is split in two. Where a leaf's registers are spread, its routed
# wire runs longer than the placement's estimate, and the clock pins at its
# far end pass sign-off's slew limit at the typical corner. A copy of the
# leaf takes the half of its sinks beyond a cut across the longer side of
# their box, and the leaf and its copy each stand at the centre of their
# half. The copy hangs from the leaf's own driver, or, where that is a clock
# gate whose latest sink comes after aim, from the copy of the same gate
# nearest to it whose latest sink comes before aim, so that a late gate
# takes no more load. The leaves are chosen on one timing of the layout.
# Returns the count of leaves split and the nets whose pins changed.
proc split_slow_leaves {clock gate_pattern pin_slew} {
    set block [ord::get_db_block]
    set slow {}
    foreach cell [get_cells -quiet ${clock}_leaf_*] {
        set inst [$block findInst [get_full_name $cell]]
        set output [[lindex [clock_cell_iterms $inst] 1] getNet]
        if {[llength [clock_pin_items $output]] < 2} {
            continue
        }
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] slew_max] > $pin_slew} {
                lappend slow $inst
                break
            }
        }
    }
    set index [next_clock_index ${clock}_leaf]
    set mid_index [next_clock_index ${clock}_mid]

    # The new leaf takes a copy of its gate copy or mid buffer, since the
    # driver's delay grows by about 0.1 ns with a second leaf's wire and
    # its other sinks would come later with it (run clock_split).
    set nets {}
    set drivers 0
    foreach inst $slow {
        set copy_nets [split_clock_cell $inst ${clock}_leaf_$index]
        lappend nets {*}$copy_nets
        set copy [$block findInst ${clock}_leaf_$index]
        set input [$copy findITerm A]
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            set source [$driver getInst]
            if {[string match $gate_pattern [[$source getMaster] getName]]} {
                set name "[$source getName]_split_$index"
            } elseif {[string match ${clock}_mid_* [$source getName]]} {
                set name ${clock}_mid_$mid_index
                incr mid_index
            } else {
                set name ""
            }
            if {$name ne ""} {
                lappend nets [$input getNet] {*}[copy_clock_driver $source $input $name]
                incr drivers
            }
        }
        incr index
    }
    return [list leaves [llength $slow] drivers $drivers nets [lsort -unique $nets]]
}

# A gate copy or mid buffer whose latest sink comes after aim, and that
# drives two or more leaf buffers, hands the leaf with that sink to a copy of
# itself. Returns the count of copies and the nets to route again.
proc relieve_late_drivers {clock corner gate_pattern aim} {
    set block [ord::get_db_block]
    set latencies [clock_sink_latencies $clock $corner]
    set leaves [dict create]
    foreach cell [get_cells -quiet ${clock}_leaf_*] {
        set inst [$block findInst [get_full_name $cell]]
        set input [$inst findITerm A]
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        if {![string match $gate_pattern [[$source getMaster] getName]] && ![string match ${clock}_mid_* [$source getName]]} {
            continue
        }
        set latest ""
        foreach sink [clock_branch_sinks [[lindex [clock_cell_iterms $inst] 1] getNet]] {
            if {[dict exists $latencies $sink] && ($latest eq "" || [dict get $latencies $sink] > $latest)} {
                set latest [dict get $latencies $sink]
            }
        }
        if {$latest ne ""} {
            dict lappend leaves $source [list $input $latest]
        }
    }

    set mid_index [next_clock_index ${clock}_mid]
    set relief_index 0
    foreach inst [$block getInsts] {
        if {[regexp {_relief_(\d+)$} [$inst getName] -> number] && $number >= $relief_index} {
            set relief_index [expr {$number + 1}]
        }
    }
    set copies 0
    set nets {}
    dict for {source loads} $leaves {
        set loads [lsort -real -decreasing -index 1 $loads]
        lassign [lindex $loads 0] input latest
        if {[llength $loads] < 2 || $latest <= $aim} {
            continue
        }
        if {[string match ${clock}_mid_* [$source getName]]} {
            set name ${clock}_mid_$mid_index
            incr mid_index
        } else {
            set name "[$source getName]_relief_$relief_index"
            incr relief_index
        }
        lappend nets [$input getNet] {*}[copy_clock_driver $source $input $name]
        incr copies
    }
    return [list copies $copies nets [lsort -unique $nets]]
}

# the first free number after the cells named prefix_N
proc next_clock_index {prefix} {
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> number] && $number >= $index} {
            set index [expr {$number + 1}]
        }
    }
    return $index
}

# A copy of a clock cell on the same inputs, driving load alone, placed
# halfway between the cell and the load's cell.
proc copy_clock_driver {inst load name} {
    lassign [clone_clock_cell $inst $name] copy net nets
    $load disconnect
    $load connect $net
    lassign [inst_centre $inst] x y
    lassign [inst_centre [$load getInst]] load_x load_y
    place_cell $copy [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]
    return $nets
}

# A new clock cell of the same master on the same input nets, with an output
# net of its own. Returns the cell, that net, and the nets it joined.
proc clone_clock_cell {inst name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            lappend nets [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [lindex [clock_cell_iterms $copy] 1] connect $net
    lappend nets $net
    return [list $copy $net $nets]
}

# The slowest clock pin on a leaf buffer's output net, at the loaded corners.
proc leaf_pin_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

# On the extracted routed layout, after the last repairs, a leaf buffer with
# a clock pin slower than pin_slew takes the smallest larger size of its
# family that brings every pin within it, or else its largest size. Leaves
# split earlier and the repairs after the split can leave such a leaf.
# Returns the leaves resized, those still over, and the nets whose pins
# changed.
proc upsize_slow_leaves {clock families pin_slew} {
    set block [ord::get_db_block]
    set resized 0
    set over 0
    set nets {}
    foreach cell [get_cells -quiet ${clock}_leaf_*] {
        set inst [$block findInst [get_full_name $cell]]
        lassign [clock_cell_iterms $inst] input output
        set net [$output getNet]
        if {[leaf_pin_slew $net] <= $pin_slew} {
            continue
        }
        set sizes {}
        foreach family $families {
            set at [lsearch -exact $family [[$inst getMaster] getName]]
            if {$at >= 0} {
                set sizes [lrange $family [expr {$at + 1}] end]
            }
        }
        foreach size $sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            if {[leaf_pin_slew $net] <= $pin_slew} {
                break
            }
        }
        if {[llength $sizes]} {
            incr resized
            lappend nets $net [$input getNet]
        }
        if {[leaf_pin_slew $net] > $pin_slew} {
            incr over
        }
    }
    return [list resized $resized over $over nets [lsort -unique $nets]]
}

# Splits a clock cell's loads in two across the longer side of their box. A
# copy of the cell named name, on the same input nets, drives the second
# half on a net of its own, and the cell and its copy stand at the centres
# of their halves. Returns the nets whose pins changed.
proc split_clock_cell {inst name} {
    set output [[lindex [clock_cell_iterms $inst] 1] getNet]
    set items [clock_pin_items $output]
    lassign [item_box $items] width height
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set cut [expr {[llength $sorted] / 2}]
    lassign [clone_clock_cell $inst $name] copy net nets
    move_clock_pins [lrange $sorted $cut end] $net
    place_at_centre $inst [lrange $sorted 0 [expr {$cut - 1}]]
    place_at_centre $copy [lrange $sorted $cut end]
    return [concat [list $output] $nets]
}

# On the extracted layout, a clock gate or gate copy whose latest sink comes
# after aim and that drives three or more leaf buffers hands the leaf
# farthest from it to another copy of the same gate: the nearest one that
# drives fewer leaves and whose latest sink comes before aim less margin.
# Copies of one gate share their clock, enable and scan enable, so any of
# them may drive any of the gate's leaves. The gate then drives less wire
# and load, and comes earlier. The gates are chosen on one timing of the
# layout. Returns the count of leaf buffers moved and the nets whose pins
# changed.
proc rehome_late_leaves {clock corner gate_pattern aim margin} {
    lassign [gate_copies $clock $corner $gate_pattern] copies latest
    set moved 0
    set nets {}
    dict for {enable insts} $copies {
        foreach gate $insts {
            set output [[$gate findITerm GCLK] getNet]
            set items [clock_pin_items $output]
            if {[dict get $latest $gate] <= $aim || [llength $items] < 3} {
                continue
            }
            lassign [inst_centre $gate] gx gy
            set far ""
            set distance -1
            foreach item $items {
                set d [expr {abs([lindex $item 0] - $gx) + abs([lindex $item 1] - $gy)}]
                if {$d > $distance} {
                    set distance $d
                    set far $item
                }
            }
            lassign [nearest_gate_copy [lrange $far 0 1] $gate $insts $latest [expr {$aim - $margin}] \
                [expr {[llength $items] - 1}]] best nearest
            if {$best eq "" || $nearest >= $distance} {
                continue
            }
            set target [[$best findITerm GCLK] getNet]
            move_clock_pins [list $far] $target
            lappend nets $output $target
            incr moved
        }
    }
    return [list leaves $moved nets [lsort -unique $nets]]
}

# The clock gates and gate copies of a clock by their enable net, and the
# latest sink below each, at one corner. Returns the two dicts.
proc gate_copies {clock corner gate_pattern} {
    set latencies [clock_sink_latencies $clock $corner]
    set copies [dict create]
    set latest [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $gate_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        set enable [[$inst findITerm GATE] getNet]
        if {$output eq "NULL" || $enable eq "NULL"} {
            continue
        }
        set value ""
        foreach sink [clock_branch_sinks $output] {
            if {[dict exists $latencies $sink] && ($value eq "" || [dict get $latencies $sink] > $value)} {
                set value [dict get $latencies $sink]
            }
        }
        if {$value ne ""} {
            dict lappend copies [$enable getName] $inst
            dict set latest $inst $value
        }
    }
    return [list $copies $latest]
}

# The copy among others, gate left out, nearest to a point {x y} (dbu) whose
# latest sink comes at or before limit and that drives fewer than
# max_loads loads, when that is given. Returns the copy, or an empty string,
# and its distance.
proc nearest_gate_copy {point gate others latest limit {max_loads ""}} {
    lassign $point x y
    set best ""
    set nearest 1e30
    foreach other $others {
        if {$other eq $gate || [dict get $latest $other] > $limit} {
            continue
        }
        if {$max_loads ne "" && [llength [clock_pin_items [[$other findITerm GCLK] getNet]]] >= $max_loads} {
            continue
        }
        lassign [inst_centre $other] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $other
        }
    }
    return [list $best $nearest]
}
