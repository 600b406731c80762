# Every flip-flop takes its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp and
# so on), under its own name and in its own region. The twin has two more
# pins, so the instance is rebuilt rather than swapped; SCD and SCE stay open
# until stitching.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set twins [dict create]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getMaster]
        set name [$name getName]
        if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix cell]} {
            continue
        }
        if {![dict exists $twins $name]} {
            set twin [$db findMaster ${prefix}s$cell]
            if {$twin eq "NULL" || $twin eq ""} {
                error "no scan twin for $name"
            }
            dict set twins $name $twin
        }
        set instance_name [$inst getName]
        set group [$inst getGroup]
        set scan_inst [odb::dbInst_create $block [dict get $twins $name] ${instance_name}_scan_twin]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set scan_iterm [$scan_inst findITerm $pin]
            if {$scan_iterm eq "NULL"} {
                error "scan twin of $name has no pin $pin"
            }
            $iterm disconnect
            $scan_iterm connect $net
        }
        odb::dbInst_destroy $inst
        $scan_inst rename $instance_name
        if {$group ne "NULL"} {
            $group addInst $scan_inst
        }
        incr swapped
    }
    puts "flip-flops swapped for scan twins: $swapped"
    return $swapped
}

# clock port at the root of a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin prefix} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $prefix]
        $iterm connect $net
    }
    return $net
}

# synchronizer stage of a flop as {synchronizer index}, or nothing
proc sync_stage {item} {
    if {$item eq ""} {
        return {}
    }
    set name [string map {\\ {}} [[lindex $item 2] getName]]
    if {[regexp {^(.*sync[^/]*)\.stage\[([0-9]+)\]} $name -> prefix index]} {
        return [list $prefix $index]
    }
    return {}
}

proc same_sync {a b} {
    set first [sync_stage $a]
    set second [sync_stage $b]
    expr {$first ne "" && $second ne "" && [lindex $first 0] eq [lindex $second 0]}
}

# Stitches the scan flops into chains by location. The flops are ordered
# along vertical bands of the core, serpentine, and cut into chains of equal
# length. Within a chain the flops of each clock domain follow one another
# in the order of domains, and a lockup latch clocked by the
# domain that ends stands at each change. The stages of each synchronizer
# follow one another in one chain, so that a stage feeds only the next one
# and never a lockup latch, another domain or a scan output. Each scan output
# is gated by test_mode, so it stays low in functional use. Returns the
# chains as lists of {kind instance clock}.
proc stitch_scan_chains {chains band_width lockup_cell gate_cell domains} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set core_left [[$block getCoreArea] xMin]
    set lockup_master [$db findMaster $lockup_cell]
    set gate_master [$db findMaster $gate_cell]
    if {$lockup_master eq "NULL" || $gate_master eq "NULL"} {
        error "no master $lockup_cell or $gate_cell"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || ![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pin {SCD SCE} {
            if {[[$inst findITerm $pin] getNet] ne "NULL"} {
                error "[$inst getName]/$pin is already connected"
            }
        }
        set clock [clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $clock]} {
            error "[$inst getName] on clock $clock, which has no scan domain"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band [expr {($x - $core_left) / [dbu $band_width]}]
        set key [expr {$band % 2 ? -$y : $y}]
        lappend flops [list $band $key $inst $clock]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]

    # synchronizer stages in order, at the place of the first stage
    set stages [dict create]
    foreach item $flops {
        set stage [sync_stage $item]
        if {$stage ne ""} {
            dict lappend stages [lindex $stage 0] [list [lindex $stage 1] $item]
        }
    }
    set ordered {}
    foreach item $flops {
        set stage [sync_stage $item]
        if {$stage eq ""} {
            lappend ordered $item
        } elseif {[lindex $stage 1] == 0} {
            foreach member [lsort -integer -index 0 [dict get $stages [lindex $stage 0]]] {
                lappend ordered [lindex $member 1]
            }
        }
    }
    if {[llength $ordered] != $count} {
        error "synchronizer stages without a first stage: [expr {$count - [llength $ordered]}] flops"
    }

    # a synchronizer that a cut between chains would split moves before the cut
    for {set chain 1} {$chain < $chains} {incr chain} {
        set cut [expr {$chain * $count / $chains}]
        if {![same_sync [lindex $ordered [expr {$cut - 1}]] [lindex $ordered $cut]]} {
            continue
        }
        set first $cut
        while {[same_sync [lindex $ordered [expr {$first - 1}]] [lindex $ordered $cut]]} {
            incr first -1
        }
        set last $cut
        while {[same_sync [lindex $ordered $last] [lindex $ordered [expr {$last + 1}]]]} {
            incr last
        }
        set group [lrange $ordered $first $last]
        set ordered [lreplace $ordered $first $last]
        set ordered [linsert $ordered [expr {$cut - [llength $group]}] {*}$group]
    }
    set flops $ordered

    set scan_enable [port_net scan_en]
    set test_mode [port_net test_mode]
    set result {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $count / $chains}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end

        # Domains in a fixed order. The sort keeps the order within a domain,
        # so each synchronizer's stages stay together.
        set members [lsort -command [list apply {{ranks a b} {
            expr {[dict get $ranks [lindex $a 3]] - [dict get $ranks [lindex $b 3]]}
        }} $domains] $members]
        for {set index 1} {$index < [llength $members]} {incr index} {
            set stage [sync_stage [lindex $members $index]]
            if {$stage ne "" && [lindex $stage 1] > 0 && ![same_sync [lindex $members [expr {$index - 1}]] [lindex $members $index]]} {
                error "scan chain $chain splits the synchronizer [lindex $stage 0]"
            }
        }

        set previous [port_net scan_in\[$chain\]]
        set previous_clock ""
        set elements {}
        set lockups 0
        foreach item $members {
            lassign $item band key inst clock
            if {$previous_clock ne "" && [dict get $domains $clock] != [dict get $domains $previous_clock]} {
                set name scan_lockup_${chain}_$lockups
                set latch [odb::dbInst_create $block $lockup_master $name]
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [port_net $previous_clock]
                set previous [output_net $latch Q scan_net_$name]
                lassign [$last_inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                lappend elements [list lockup $name $previous_clock]
                incr lockups
            }
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [output_net $inst Q scan_net_chain${chain}_[llength $elements]]
            lappend elements [list flop [string map {\\ {}} [$inst getName]] $clock]
            set previous_clock $clock
            set last_inst $inst
        }

        # the scan output: test_mode AND the chain's end, into the port's
        # own driver, whose constant input goes
        set port [port_net scan_out\[$chain\]]
        set driver ""
        foreach iterm [$port getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set name scan_out_gate_$chain
        set gate [odb::dbInst_create $block $gate_master $name]
        [$gate findITerm A] connect $test_mode
        [$gate findITerm B] connect $previous
        if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
            set input [$driver findITerm A]
            set constant [$input getNet]
            $input disconnect
            $input connect [output_net $gate X scan_net_$name]
            lassign [$driver getLocation] x y
            if {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && ![llength [$constant getBTerms]]} {
                set tie [[lindex [$constant getITerms] 0] getInst]
                set used 0
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $constant} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $constant
                }
            }
        } else {
            foreach iterm [$port getITerms] {
                $iterm disconnect
            }
            [$gate findITerm X] connect $port
            set box [[$block findBTerm scan_out\[$chain\]] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "scan chain %d: %d flip-flops, %d lockup latches" $chain [llength $members] $lockups]
        lappend result $elements
    }
    return $result
}

proc write_scan_chains {path chains} {
    set channel [open $path w]
    puts $channel "# scan chains from scan_in to scan_out, written by the layout flow"
    puts $channel "# chain N: port in, port out, flip-flops; then each element as kind, instance, clock"
    puts $channel "# instance names are the netlist's, without escapes"
    set index 0
    foreach elements $chains {
        set flops [llength [lsearch -all -index 0 $elements flop]]
        puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] $flops"
        foreach element $elements {
            puts $channel "  [join $element { }]"
        }
        incr index
    }
    close $channel
}

# A buffer tree for a net of many loads, built by location: the loads are
# split in halves across the longer side of their box until each group fits
# the fanout, and each group gets a buffer at its centre. The buffers are
# grouped the same way, level by level, up to the net's driver.
proc buffer_by_location {net buffer_cell max_fanout prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set level 0
    set count 0
    while {[llength $items] > $max_fanout} {
        set groups [split_by_location $items $max_fanout]
        set items {}
        foreach group $groups {
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 0]
                incr y [lindex $item 1]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set name ${prefix}_${level}_$count
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $output
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend items [list $x $y [$buffer findITerm A]]
            incr count
        }
        incr level
    }
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    return $count
}

proc split_by_location {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set x0 [tcl::mathfunc::min {*}[lmap item $items {lindex $item 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap item $items {lindex $item 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
    set y1 [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}

# The clock distribution moves each clock gate to the centre of its leaf
# buffers and adds copies of it there, each on its gate's test enable net
# (SCE, from test_mode), which the placement's repair had buffered for the
# gates alone as a chain. The test enables of every gate and copy are taken
# back to the signal that those buffers repeat, the buffers left without
# loads are removed, and the pins get a tree of buffers by location, as the
# scan enable has. Returns a line for the log.
proc buffer_gate_test_enables {gate_pattern buffer_cell max_fanout prefix} {
    set block [ord::get_db_block]
    set pins_by_root [dict create]
    foreach inst [$block getInsts] {
        if {![string match $gate_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SCE]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        # up through buffers to the net that they repeat
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict lappend pins_by_root [$net getName] $pin
    }
    set moved 0
    set removed 0
    set built 0
    set index 0
    dict for {root_name pins} $pins_by_root {
        set root [$block findNet $root_name]
        set old {}
        foreach pin $pins {
            set net [$pin getNet]
            if {$net ne $root} {
                lappend old $net
                $pin disconnect
                $pin connect $root
                incr moved
            }
        }
        # buffers whose output drives nothing any more
        set work [lsort -unique $old]
        while {[llength $work]} {
            set next {}
            foreach net $work {
                if {[net_loads $net]} {
                    continue
                }
                set driver [net_driver $net]
                if {$driver eq "" || ![is_buffer [$driver getInst]]} {
                    continue
                }
                set inst [$driver getInst]
                set input [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                lappend next $input
            }
            set work [lsort -unique $next]
        }
        incr built [buffer_by_location $root $buffer_cell $max_fanout ${prefix}_$index]
        incr index
    }
    return "$moved test enables moved to [dict size $pins_by_root] root net(s), $removed buffers removed, $built built"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}
