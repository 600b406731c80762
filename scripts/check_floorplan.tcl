source [file join [file dirname [info script]] .. flow icecap_me setup.tcl]

source [file join [file dirname [info script]] check_results.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  input: no layout database in CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set marks [landmarks $macro_columns]
foreach {name term} $region_edges {
    dict set marks $name [lindex [landmark_box $marks [list $term]] 0]
}

# placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result [expr {$unplaced == 0}] placement "$unplaced instances not placed"

# utilization over the core less the macros
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[box_area $core_box] - $macro_area}]
proc starting_area {object} {
    set property [odb::dbDoubleProperty_find $object starting_cell_area]
    if {$property eq "NULL" || $property eq ""} {
        return -1.0
    }
    return [$property getValue]
}
set starting [expr {[starting_area $block] / $free_area}]
result [expr {abs($starting - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% at the floorplan (%.3f mm2 of cells over %.3f mm2 beside the macros), planned %.0f%%" \
        [expr {100 * $starting}] [expr {[starting_area $block] / 1e6}] [expr {$free_area / 1e6}] [expr {100 * $utilization_target}]]
set utilization [expr {$cell_area / $free_area}]
result [expr {$utilization <= $placed_utilization_limit}] utilization \
    [format "%.1f%% placed (%.3f mm2 of cells), at most %.0f%%" \
        [expr {100 * $utilization}] [expr {$cell_area / 1e6}] [expr {100 * $placed_utilization_limit}]]

# macros: count, orientation, core edges, spacing and the routing grid
set macros [sram_instances $sram_master]
result [expr {[dict size $macros] == 10}] macros "[dict size $macros] of 10 SRAMs found by master and path"
set column 0
foreach north [lindex $macro_columns 0] south [lindex $macro_columns 1] {
    set read_side [lindex $read_sides $column]
    incr column
    foreach row {north south} role [list $north $south] {
        if {![dict exists $macros $role]} {
            continue
        }
        set inst [dict get $macros $role]
        set bbox [$inst getBBox]
        set want [sram_orient $row $read_side]
        result [expr {[$inst getOrient] eq $want}] orientation "$role [$inst getOrient], planned $want"
        set channel_side [expr {$row eq "north" ? "south" : "north"}]
        set edge_side $row
        set sides [dict create]
        foreach {pattern side} [list addr1\[2\] $channel_side addr1\[6\] $channel_side csb1 $channel_side \
            dout1* $read_side addr0\[8\] $edge_side csb0 $edge_side] {
            foreach box [macro_pin_boxes $inst $pattern] {
                set found [pin_side $inst $box]
                if {$found ne $side} {
                    dict set sides [lindex $box 0] $found
                }
            }
        }
        result [expr {[dict size $sides] == 0}] macro_pins "$role read port toward the central channel, read data $read_side, write control toward the $edge_side edge[expr {[dict size $sides] ? ", off: [lrange $sides 0 5]" : ""}]"
        set flush [expr {$row eq "north" ? abs([microns [$bbox yMax]] - $core_top) : abs([microns [$bbox yMin]] - $core_bottom)}]
        result [expr {$flush < 0.01}] core_edge [format "%s %.3f um from the %s core edge" $role $flush $row]
        set phase [expr {fmod([microns [$bbox yMax]], 6.9)}]
        result [expr {abs($phase - 0.8) <= 0.5}] routing_grid [format "%s top edge %.2f um above a multiple of 6.9 um" $role $phase]
        result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "$role [$inst getPlacementStatus]"
    }
}
set insts [dict values $macros]
set least 1e9
foreach a $insts {
    foreach b $insts {
        if {$a eq $b} {
            continue
        }
        set ba [$a getBBox]
        set bb [$b getBBox]
        set dx [expr {max([$bb xMin] - [$ba xMax], [$ba xMin] - [$bb xMax], 0)}]
        set dy [expr {max([$bb yMin] - [$ba yMax], [$ba yMin] - [$bb yMax], 0)}]
        set least [expr {min($least, [microns [expr {max($dx, $dy)}]])}]
    }
}
result [expr {$least >= $macro_spacing_min}] macro_spacing [format "closest macros %.1f um apart, at least %.0f" $least $macro_spacing_min]

# keep-outs: no cell within the halo of a macro, none outside the core
set intruders 0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {$x0 < $core_left - 0.001 || $x1 > $core_right + 0.001 || $y0 < $core_bottom - 0.001 || $y1 > $core_top + 0.001} {
        incr outside
        continue
    }
    foreach macro $insts {
        set mbox [$macro getBBox]
        if {$x1 > [microns [$mbox xMin]] - $macro_halo + 0.001 && $x0 < [microns [$mbox xMax]] + $macro_halo - 0.001 &&
            $y1 > [microns [$mbox yMin]] - $macro_halo + 0.001 && $y0 < [microns [$mbox yMax]] + $macro_halo - 0.001} {
            incr intruders
            break
        }
    }
}
result [expr {$intruders == 0}] keep_out "$intruders cells within $macro_halo um of a macro"
result [expr {$outside == 0}] keep_out "$outside cells outside the core"

# regions: each unit's cells in its boxes, starting density at most the limit
set region_area [dict create]
foreach db_region [$block getRegions] {
    set area 0.0
    set boxes {}
    foreach box [$db_region getBoundaries] {
        set coordinates [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        lappend boxes $coordinates
        set area [expr {$area + [box_area $coordinates]}]
    }
    dict set region_area [$db_region getName] $area
    set cells 0.0
    set count 0
    set strays 0
    foreach group [$db_region getGroups] {
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr count
            set box [$inst getBBox]
            set cx [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set cy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set inside 0
            foreach coordinates $boxes {
                lassign $coordinates x0 y0 x1 y1
                if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr strays
            }
        }
    }
    set name [$db_region getName]
    set density [expr {[starting_area $db_region] / max($area, 1.0)}]
    result [expr {$density > 0 && $density <= $region_density_limit}] region_density \
        [format "%-14s %9.0f um2 of cells in %9.0f um2 at the floorplan, %.0f%%" $name [starting_area $db_region] $area [expr {100 * $density}]]
    set density [expr {$cells / max($area, 1.0)}]
    result [expr {$count > 0 && $density <= $placed_density_limit}] region_density \
        [format "%-14s %9.0f um2 of cells in %9.0f um2 placed, %.0f%% (%d cells)" $name $cells $area [expr {100 * $density}] $count]
    result [expr {$strays == 0}] region_cells "$name: $strays cells outside its boxes"
}
foreach {name region} $regions {
    result [dict exists $region_area $name] region "$name planned and present"
}

# pins: edge and span of each group
proc port_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set distances [list left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
    set edge ""
    set least 1e12
    foreach {name distance} $distances {
        if {$distance < $least} {
            set least $distance
            set edge $name
        }
    }
    return $edge
}
set planned [dict create]
foreach {channel patterns} $pin_groups {
    foreach pattern $patterns {
        dict set planned $pattern [list top [dict get $marks ${channel}_left] [dict get $marks ${channel}_right]]
    }
}
foreach side $pin_sides {
    lassign $side edge low high patterns
    foreach pattern $patterns {
        dict set planned $pattern [list $edge]
    }
}
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set plan ""
    dict for {pattern where} $planned {
        if {[string match $pattern $name]} {
            set plan $where
            break
        }
    }
    if {$plan eq ""} {
        lappend unplanned $name
        continue
    }
    set edge [port_edge $bterm]
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$edge ne [lindex $plan 0] || ([llength $plan] == 3 && ($x < [lindex $plan 1] || $x > [lindex $plan 2]))} {
        lappend misplaced $name
    }
}
result [expr {[llength $unplanned] == 0}] pin_plan "[llength $unplanned] ports without a planned edge [lrange $unplanned 0 4]"
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] ports off their planned edge or channel [lrange $misplaced 0 4]"

# layers: signals on met1 to met4, met5 for the grid, met4 straps only beside the macros
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result [expr {[llength $high_pins] == 0}] layers "[llength $high_pins] signal pins above $top_signal"
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
result [expr {$high_wires == 0}] layers "$high_wires signal nets routed above $top_signal"
set strap_layers [dict create]
set straps_over_macros 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL" || [$wire isVia]} {
                continue
            }
            dict incr strap_layers [$layer getName]
            if {[$layer getName] ne "met4"} {
                continue
            }
            foreach macro $insts {
                set mbox [$macro getBBox]
                if {[$wire xMax] > [$mbox xMin] && [$wire xMin] < [$mbox xMax] &&
                    [$wire yMax] > [$mbox yMin] && [$wire yMin] < [$mbox yMax]} {
                    incr straps_over_macros
                    break
                }
            }
        }
    }
}
result [expr {[dict exists $strap_layers met5] && [dict exists $strap_layers met4] && [dict exists $strap_layers met1]}] \
    power_grid "supply shapes by layer: $strap_layers"
result [expr {$straps_over_macros == 0}] power_grid "$straps_over_macros met4 supply shapes over a macro"

# scan: every flip-flop a scan twin; chains checked once stitched
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
        if {[$inst findITerm GCLK] eq "NULL" && ![string match scan_lockup_* [$inst getName]]} {
            incr plain
        }
        continue
    }
    lappend scan_flops $inst
}
result [expr {$plain == 0}] scan_cells "[llength $scan_flops] scan flip-flops, $plain without a scan input"
# whether a net is the port's own net or follows it through buffers
proc port_driven_by {net port_net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq $port_net} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# the flop whose scan input a net reaches, directly or through lockup
# latches, buffers and inverters (timing repair may put an inverter pair, or
# an inverting buffer and an inverter, on a scan path), with whether an odd
# number of inverters stands between
proc next_scan_flop {net} {
    set queue [list [list $net 0]]
    for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
        set following {}
        foreach item $queue {
            lassign $item current inverted
            foreach iterm [$current getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD"} {
                    return [list $inst $inverted]
                }
                if {$pin eq "D" && [$inst findITerm GATE_N] ne "NULL"} {
                    lappend following [list [[$inst findITerm Q] getNet] $inverted]
                } elseif {$pin eq "A" && [regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} $master]} {
                    lappend following [list [[$inst findITerm X] getNet] $inverted]
                } elseif {$pin eq "A" && [regexp {__(inv|clkinv|bufinv)_[0-9]+$} $master]} {
                    lappend following [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                }
            }
        }
        set queue [lsearch -all -inline -not -exact -index 0 $following NULL]
    }
    return ""
}

set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "note  scan_chains: not stitched yet"
} else {
    result [expr {$stitched == [llength $scan_flops]}] scan_chains "$stitched of [llength $scan_flops] scan inputs connected"
    set chains 0
    set lengths {}
    set inverted_links 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set length 0
        set seen [dict create]
        while {$net ne "NULL"} {
            set found [next_scan_flop $net]
            if {$found eq ""} {
                break
            }
            lassign $found flop inverted
            if {[dict exists $seen $flop]} {
                break
            }
            incr inverted_links $inverted
            dict set seen $flop 1
            incr length
            set net [[$flop findITerm Q] getNet]
        }
        lappend lengths $length
        incr chains
    }
    set total [expr [join [concat 0 $lengths] +]]
    result [expr {$total == [llength $scan_flops]}] scan_chains "$chains chains of $lengths flip-flops, [llength $scan_flops] scan flip-flops"
    result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] scan_chains \
        "chain lengths within one flip-flop"
    result [expr {$inverted_links == 0}] scan_chains "$inverted_links links through an odd number of inverters"

    # each scan output through an AND with test_mode, so it stays low in use
    set test_mode [[$block findBTerm test_mode] getNet]
    set gated 0
    set outputs 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            continue
        }
        incr outputs
        set net [$bterm getNet]
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[regexp {__and2_[0-9]+$} [[$driver getMaster] getName]]} {
                foreach pin {A B} {
                    set input [[$driver findITerm $pin] getNet]
                    if {$input ne "NULL" && [port_driven_by $input $test_mode]} {
                        incr gated
                    }
                }
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    result [expr {$outputs > 0 && $gated == $outputs}] scan_outputs "$gated of $outputs scan outputs gated by test_mode"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
