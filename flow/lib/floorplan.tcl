proc read_names {path} {
    set channel [open $path]
    set names [regexp -all -inline {\S+} [read $channel]]
    close $channel
    return $names
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc unit_of {name} {
    if {[regexp {^\\?(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return ""
}

# Cells of a unit that go with the readers of their outputs. Flip-flops on
# the other clocks stay home. Cells named in pinned (a dict of region and
# name patterns) take that region. Every other cell takes the region that
# most of its loads are in: a load in another unit counts for that unit's
# region, and a load in this unit for the region its cell has taken so far.
# Returns a dict of region and cells, home cells left out.
proc reader_regions {insts clock home cell_region {pinned {}}} {
    set clock_net [port_net $clock]
    set region [dict create]
    set movable {}
    foreach inst $insts {
        dict set region $inst $home
        set pin ""
        dict for {name patterns} $pinned {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set pin $name
                }
            }
        }
        if {$pin ne ""} {
            dict set region $inst $pin
        } elseif {![[$inst getMaster] isSequential] || [clock_root_net $inst] eq $clock_net} {
            lappend movable $inst
        }
    }
    for {set pass 0} {$pass < 50} {incr pass} {
        set changed 0
        foreach inst $movable {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$iterm getNet] getBTerms]]} {
                    dict incr votes $home
                }
                foreach load [[$iterm getNet] getITerms] {
                    set cell [$load getInst]
                    if {$cell eq $inst || ![$load isInputSignal]} {
                        continue
                    }
                    if {[dict exists $region $cell]} {
                        dict incr votes [dict get $region $cell]
                    } elseif {[dict exists $cell_region $cell]} {
                        dict incr votes [dict get $cell_region $cell]
                    }
                }
            }
            if {![dict size $votes]} {
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set home_votes [expr {[dict exists $votes $home] ? [dict get $votes $home] : 0}]
            if {[dict get $votes $best] <= $home_votes} {
                set best $home
            }
            if {[dict get $region $inst] ne $best} {
                dict set region $inst $best
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
    }
    set moved [dict create]
    dict for {inst name} $region {
        if {$name ne $home} {
            dict lappend moved $name $inst
        }
    }
    return $moved
}

# the net that clocks a flip-flop, traced back through a clock gate
proc clock_root_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[lsearch -exact {CLK CLK_N GATE GATE_N} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getBTerms] ne ""} {
                    return [$input getNet]
                }
            }
        }
        return $net
    }
    return NULL
}

# dec_ref, dec_cur or bankN from the instance path of an SRAM macro
proc sram_role {name} {
    switch -glob -- $name {
        *u_reference_reader* {
            return dec_ref
        }
        *u_decimator* {
            return dec_cur
        }
        *u_ring* {
            if {[regexp {u_ring[./][^0-9]*([0-9]+)} $name -> index]} {
                return bank$index
            }
        }
    }
    return ""
}

proc sram_instances {master_name} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set role [sram_role [$inst getName]]
        if {$role eq "" || [dict exists $found $role]} {
            error "SRAM [$inst getName] has no place in the floorplan"
        }
        dict set found $role $inst
    }
    return $found
}

# Long side up. The read port's short side faces the central channel and the
# read data (dout1) lies on the east or west long side.
proc sram_orient {row read_side} {
    if {$row eq "north"} {
        return [expr {$read_side eq "east" ? "R270" : "MYR90"}]
    }
    return [expr {$read_side eq "east" ? "MXR90" : "R90"}]
}

# floorplan landmarks in microns, from the core area and the placed macros;
# channel 0 and the last are the strips along the west and east core edges
proc landmarks {macro_columns} {
    set core [[ord::get_db_block] getCoreArea]
    set marks [dict create \
        core_left [microns [$core xMin]] core_bottom [microns [$core yMin]] \
        core_right [microns [$core xMax]] core_top [microns [$core yMax]]]
    set macros [sram_instances $::sram_master]
    set north_bottom [dict get $marks core_top]
    set south_top [dict get $marks core_bottom]
    set read_room [expr {$::read_register_width + $::macro_halo}]
    set column 0
    foreach north [lindex $macro_columns 0] south [lindex $macro_columns 1] {
        incr column
        set upper [dict get $macros $north]
        set lower [dict get $macros $south]
        set left [microns [expr {min([[$upper getBBox] xMin], [[$lower getBBox] xMin])}]]
        set right [microns [expr {max([[$upper getBBox] xMax], [[$lower getBBox] xMax])}]]
        dict set marks col${column}_left $left
        dict set marks col${column}_right $right
        dict set marks col${column}_mid [expr {($left + $right) / 2.0}]
        dict set marks col${column}_read [pin_side $upper [lindex [macro_pin_boxes $upper dout1*] 0]]
        set north_bottom [expr {min($north_bottom, [microns [[$upper getBBox] yMin]])}]
        set south_top [expr {max($south_top, [microns [[$lower getBBox] yMax]])}]
    }
    dict set marks central_bottom $south_top
    dict set marks central_top $north_bottom
    for {set channel 0} {$channel <= $column} {incr channel} {
        set west [expr {$channel == 0 ? [dict get $marks core_left] : [dict get $marks col${channel}_right]}]
        set east [expr {$channel == $column ? [dict get $marks core_right] : [dict get $marks col[expr {$channel + 1}]_left]}]
        dict set marks ch${channel}_left $west
        dict set marks ch${channel}_right $east
        if {$channel > 0 && [dict get $marks col${channel}_read] eq "east"} {
            set west [expr {$west + $read_room}]
        }
        if {$channel < $column && [dict get $marks col[expr {$channel + 1}]_read] eq "west"} {
            set east [expr {$east - $read_room}]
        }
        dict set marks ch${channel}_free_left $west
        dict set marks ch${channel}_free_right $east
    }
    dict set marks south_stub [expr {$south_top - $::south_stub_height}]
    dict set marks short_south_stub [expr {$south_top - $::short_south_stub_height}]
    dict set marks north_stub [expr {$north_bottom + $::north_stub_height}]
    dict set marks port_bottom [expr {[dict get $marks core_top] - $::port_region_height}]
    dict set marks registers_bottom [expr {[dict get $marks core_top] - $::registers_region_height}]
    return $marks
}

# a box given as four expressions over the landmarks
proc landmark_box {marks box} {
    set coordinates {}
    dict with marks {
        foreach term $box {
            lappend coordinates [expr $term]
        }
    }
    return $coordinates
}

# the macro's pins by name pattern, as boxes in microns
proc macro_pin_boxes {inst pattern} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        set box [$iterm getBBox]
        lappend boxes [list [$mterm getName] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    }
    return $boxes
}

# which side of the macro's box a pin lies on
proc pin_side {inst box} {
    lassign $box name x0 y0 x1 y1
    set bbox [$inst getBBox]
    set distances [list \
        west [expr {$x0 - [microns [$bbox xMin]]}] \
        east [expr {[microns [$bbox xMax]] - $x1}] \
        south [expr {$y0 - [microns [$bbox yMin]]}] \
        north [expr {[microns [$bbox yMax]] - $y1}]]
    set side ""
    set least 1e9
    foreach {name distance} $distances {
        if {$distance < $least} {
            set least $distance
            set side $name
        }
    }
    return $side
}

proc box_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# horizontal met4 shapes of a macro pin (the supply ring sides of a rotated SRAM)
proc macro_ring_sides {iterm} {
    set sides {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "met4"} {
                continue
            }
            set rect [$box getBox]
            $transform apply $rect
            if {[$rect dx] > [$rect dy]} {
                lappend sides met4 [list [microns [$rect xMin]] [microns [$rect yMin]] \
                    [microns [$rect xMax]] [microns [$rect yMax]]]
            }
        }
    }
    return $sides
}

# stretches between the given strap centres, each kept clear of them
proc strap_bands {centers low high clearance} {
    set bands {}
    set start $low
    foreach center [lsort -real $centers] {
        if {$center - $clearance > $start} {
            lappend bands [list $start [expr {$center - $clearance}]]
        }
        set start [expr {max($start, $center + $clearance)}]
    }
    if {$high > $start} {
        lappend bands [list $start $high]
    }
    return $bands
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL" && $site ne ""} {
            return $site
        }
    }
    error "no site $name"
}

# Each SRAM address and mask pin gets a buffer of its own next to it, on the
# nearest free spot outside the macro and its halo. Constant pins keep their tie.
# a place in the rows just outside a macro pin, in microns
proc beside_macro_pin {inst box room} {
    set core [[ord::get_db_block] getCoreArea]
    set bbox [$inst getBBox]
    set left [microns [$bbox xMin]]
    set right [microns [$bbox xMax]]
    set bottom [microns [$bbox yMin]]
    set top [microns [$bbox yMax]]
    lassign $box pin x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    switch [pin_side $inst $box] {
        east {
            set x [expr {$right + $room}]
        }
        west {
            set x [expr {$left - $room}]
        }
        north {
            set y [expr {$top + $room}]
        }
        south {
            set y [expr {$bottom - $room}]
        }
    }

    # a pin on the core edge: the nearest channel beside the macro
    if {$y > [microns [$core yMax]] - 1.0 || $y < [microns [$core yMin]] + 1.0} {
        set y [expr {min(max($y, [microns [$core yMin]] + 2.0), [microns [$core yMax]] - 2.0)}]
        set x [expr {$x - $left < $right - $x ? $left - $room : $right + $room}]
    }
    return [list $x $y]
}

proc buffer_sram_pins {master_name patterns buffer_cell halo} {
    set inserted 0
    foreach {role inst} [sram_instances $master_name] {
        foreach pattern $patterns {
            foreach box [macro_pin_boxes $inst $pattern] {
                set pin [lindex $box 0]
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL" || [net_is_constant $net]} {
                    continue
                }
                lassign [beside_macro_pin $inst $box [expr {$halo + 1.5}]] x y
                set name [regsub -all {[^A-Za-z0-9_]} "[string trimleft [$inst getName] \\]_$pin" _]
                insert_buffer -buffer_cell $buffer_cell -load_pins [sta::db_to_sta_pin $iterm] \
                    -location [list $x $y] -buffer_name pin_buffer_$name -net_name pin_net_$name
                incr inserted
            }
        }
    }
    return $inserted
}

# Antenna diodes at the SRAMs. Their view gives the outputs no diffusion, so
# sign-off reads the nets that they drive as unprotected, and the long bus
# wires into their inputs end on a small gate. Each gate that an SRAM output
# drives, and each SRAM input that is not held constant, gets a diode beside
# it. Returns the number of diodes.
proc protect_macro_nets {master_name diode_cell halo} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_cell]
    set count 0
    foreach {role inst} [sram_instances $master_name] {
        foreach box [macro_pin_boxes $inst *] {
            set iterm [$inst findITerm [lindex $box 0]]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [net_is_constant $net]} {
                continue
            }
            set places {}
            if {[$iterm isInputSignal]} {
                lappend places [beside_macro_pin $inst $box [expr {$halo + 1.5}]]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [$load getInst] ne $inst} {
                        lassign [[$load getInst] getLocation] x y
                        lappend places [list [microns $x] [microns $y]]
                    }
                }
            }
            foreach place $places {
                lassign $place x y
                set diode [odb::dbInst_create $block $master macro_diode_$count]
                [$diode findITerm DIODE] connect $net
                $diode setLocation [dbu $x] [dbu $y]
                $diode setPlacementStatus PLACED
                incr count
            }
        }
    }
    return $count
}

proc net_is_constant {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# worst setup slack and failing endpoints of each unit, by the endpoint's unit
proc report_unit_slack {file} {
    set units [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            continue
        }
        set unit [unit_of [$inst getName]]
        if {$unit eq ""} {
            set unit (top)
        }
        dict lappend units $unit [sta::db_inst_to_sta $inst]
    }
    set channel [open $file w]
    puts $channel [format "%-20s %9s %8s  %s" unit slack failing "worst path"]
    set details ""
    foreach unit [lsort [dict keys $units]] {
        set cells [dict get $units $unit]
        set worst [find_timing_paths -to $cells -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $worst]} {
            puts $channel [format "%-20s %9s %8s  %s" $unit - - "no timed endpoint"]
            continue
        }
        set slack 1e30
        foreach path_end $worst {
            if {[get_property $path_end slack] < $slack} {
                set slack [get_property $path_end slack]
                set start [get_full_name [get_property $path_end startpoint]]
                set end [get_full_name [get_property $path_end endpoint]]
            }
        }
        set failing [llength [find_timing_paths -to $cells -path_delay max -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
        puts $channel [format "%-20s %9.3f %8d  %s -> %s" $unit $slack $failing $start $end]
        append details "\n$unit\n"
        with_output_to_variable text [list report_checks -to $cells -path_delay max \
            -group_path_count 2 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3]
        append details $text
    }
    puts $channel $details
    close $channel
}

# Whether a net, followed through buffers and inverters, reaches a pin or
# port outside the box (x widened by 5 um for the macros' pins on its sides)
proc net_leaves_box {net box} {
    lassign $box x0 y0 x1 y1
    set seen [dict create $net 1]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[llength [$current getBTerms]]} {
            return 1
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin_box [expr {[$master isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
            set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
            set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
            if {$x < $x0 - 5 || $x > $x1 + 5 || $y < $y0 || $y > $y1} {
                return 1
            }
            if {![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [$master getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && ![dict exists $seen $next] && [$next getSigType] eq "SIGNAL"} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return 0
}

# routing areas: the central channel and each half of each vertical channel
proc routing_areas {marks channels} {
    set areas {}
    dict with marks {
        lappend areas central [list $core_left $central_bottom $core_right $central_top]
        for {set channel 0} {$channel < $channels} {incr channel} {
            set left [dict get $marks ch${channel}_left]
            set right [dict get $marks ch${channel}_right]
            lappend areas ch${channel}_north [list $left $central_top $right $core_top]
            lappend areas ch${channel}_south [list $left $core_bottom $right $central_bottom]
        }
    }
    return $areas
}

proc area_of_point {areas x y} {
    foreach {name box} $areas {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    if {$x < [microns [$core xMin]] || $x >= [microns [$core xMax]] || $y < [microns [$core yMin]] || $y >= [microns [$core yMax]]} {
        return outside_core
    }
    return over_macros
}

# The router writes no congestion report when it ends without overflow. The
# make rule holds the table's total to the router's own count.
proc routed_report {report_file} {
    if {[file exists $report_file]} {
        return $report_file
    }
    return /dev/null
}

# Entries of the router's congestion report: direction (Horizontal or
# Vertical), gcell box in microns, capacity, usage and overflow of the edge,
# and the nets that cross it. An entry without each of these fails.
proc congestion_entries {report_file} {
    set entries {}
    if {![file exists $report_file]} {
        return $entries
    }
    set channel [open $report_file]
    set fields {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> kind]} {
            set fields [list kind $kind]
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
            set nets {}
            foreach item [split [string trim $text]] {
                if {![regexp {^net:(.+)$} $item -> name]} {
                    error "$report_file: not a net: '$item'"
                }
                lappend nets $name
            }
            dict set fields nets $nets
        } elseif {[regexp {capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)} $line -> capacity usage overflow]} {
            dict set fields capacity $capacity
            dict set fields usage $usage
            dict set fields overflow $overflow
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            dict set fields box [list $x0 $y0 $x1 $y1]
            foreach key {kind nets capacity overflow box} {
                if {![dict exists $fields $key]} {
                    error "$report_file: an entry without its $key before '$line'"
                }
            }
            lappend entries $fields
            set fields {}
        } elseif {[string trim $line] ne ""} {
            error "$report_file: unread line '$line'"
        }
    }
    close $channel
    return $entries
}

# Guide boxes on one layer of the named nets, in database units.
proc guide_boxes {guide_file names layer} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set boxes [dict create]
    set channel [open $guide_file]
    set current ""
    while {[gets $channel line] >= 0} {
        set fields [split $line]
        if {[llength $fields] == 1 && $line ne "(" && $line ne ")"} {
            set current [expr {[dict exists $wanted $line] ? $line : ""}]
        } elseif {$current ne "" && [llength $fields] == 5 && [lindex $fields 4] eq $layer} {
            dict lappend boxes $current [lrange $fields 0 3]
        }
    }
    close $channel
    return $boxes
}

# For each overflowing gcell edge, the net whose guide on the edge's lower
# layer crosses the gcell's boundary in the edge's direction in the longest
# run (clock and supply nets and the nets in skip excepted): the one to move
# to the upper pair of layers. Returns a list of net, run in microns, entry.
proc nets_to_lift {entries guide_file layers skip} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set names {}
    foreach entry $entries {
        lappend names {*}[dict get $entry nets]
    }
    set guides [dict create]
    foreach layer [lsort -unique [dict values $layers]] {
        dict set guides $layer [guide_boxes $guide_file [lsort -unique $names] $layer]
    }
    set chosen {}
    set taken [dict create]
    foreach name $skip {
        dict set taken $name 1
    }
    foreach entry $entries {
        set vertical [expr {[dict get $entry kind] eq "Vertical"}]
        set layer [dict get $layers [dict get $entry kind]]
        lassign [lmap value [dict get $entry box] {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set best ""
        set best_run 0
        foreach name [dict get $entry nets] {
            if {[dict exists $taken $name] || ![dict exists $guides $layer $name]} {
                continue
            }
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
                continue
            }
            foreach box [dict get $guides $layer $name] {
                lassign $box bx0 by0 bx1 by1
                if {$vertical} {
                    set across [expr {$bx0 <= $x0 && $bx1 >= $x1 && (($by0 < $y0 && $by1 > $y0) || ($by0 < $y1 && $by1 > $y1))}]
                    set run [expr {$by1 - $by0}]
                } else {
                    set across [expr {$by0 <= $y0 && $by1 >= $y1 && (($bx0 < $x0 && $bx1 > $x0) || ($bx0 < $x1 && $bx1 > $x1))}]
                    set run [expr {$bx1 - $bx0}]
                }
                if {$across && $run > $best_run} {
                    set best $name
                    set best_run $run
                }
            }
        }
        if {$best ne ""} {
            dict set taken $best 1
            lappend chosen [list $best [expr {double($best_run) / $dbu}] $entry]
        }
    }
    return $chosen
}

# global-route overflow (the router's congestion report) summed by routing area
proc report_overflow_by_area {report_file areas out_file} {
    set overflow [dict create]
    set edges [dict create]
    foreach {name box} $areas {
        dict set overflow $name 0
        dict set edges $name 0
    }
    foreach name {over_macros outside_core} {
        dict set overflow $name 0
        dict set edges $name 0
    }
    set channel [open $report_file]
    set amount 0
    while {[gets $channel line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> amount]} {
            continue
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set name [area_of_point $areas [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            dict incr overflow $name $amount
            dict incr edges $name
        }
    }
    close $channel
    set out [open $out_file w]
    puts $out [format "%-12s %10s %10s" area overflow edges]
    dict for {name total} $overflow {
        puts $out [format "%-12s %10d %10d" $name $total [dict get $edges $name]]
    }
    close $out
    return $overflow
}

# Signals along each vertical channel half: nets whose route guides on the
# vertical layers cross the half's middle and that have a pin outside the
# half, against the tracks there after power straps and global-route
# adjustments. Nets wholly inside the half are its cells' own wiring.
proc report_channel_budget {guide_file areas vertical adjustments out_file} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set cuts [dict create]
    set boxes [dict create]
    foreach {name box} $areas {
        if {[string match ch* $name]} {
            lassign $box x0 y0 x1 y1
            dict set cuts $name [list $x0 $x1 [expr {($y0 + $y1) / 2.0 + 0.013}]]
            dict set boxes $name $box
        }
    }

    set crossing [dict create]
    set channel [open $guide_file]
    set net ""
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 1 && $fields ne "(" && $fields ne ")"} {
            set net $fields
            continue
        }
        if {[llength $fields] != 5 || [lsearch -exact $vertical [lindex $fields 4]] < 0} {
            continue
        }
        lassign $fields gx0 gy0 gx1 gy1
        set gx0 [microns $gx0]
        set gx1 [microns $gx1]
        set gy0 [microns $gy0]
        set gy1 [microns $gy1]
        dict for {name cut} $cuts {
            lassign $cut x0 x1 y
            if {$gy0 < $y && $gy1 > $y && $gx1 > $x0 && $gx0 < $x1} {
                dict set crossing $name $net 1
            }
        }
    }
    close $channel

    set through [dict create]
    dict for {name nets} $crossing {
        set count 0
        foreach net_name [dict keys $nets] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [net_leaves_box $net [dict get $boxes $name]]} {
                incr count
            }
        }
        dict set through $name $count
    }

    set out [open $out_file w]
    puts $out [format "%-12s %8s %8s %8s %8s %8s" channel width crossing signals tracks use]
    dict for {name cut} $cuts {
        lassign $cut x0 x1 y
        set tracks 0.0
        foreach layer_name $vertical {
            set layer [$tech findLayer $layer_name]
            set pitch [microns [$layer getPitchX]]
            set spacing [microns [$layer getSpacing]]
            set blocked 0.0
            foreach net [$block getNets] {
                if {![$net isSpecial]} {
                    continue
                }
                foreach swire [$net getSWires] {
                    foreach wire [$swire getWires] {
                        if {[$wire getTechLayer] ne $layer} {
                            continue
                        }
                        set wx0 [microns [$wire xMin]]
                        set wx1 [microns [$wire xMax]]
                        if {[microns [$wire yMin]] < $y && [microns [$wire yMax]] > $y && $wx1 > $x0 && $wx0 < $x1} {
                            set blocked [expr {$blocked + ($wx1 - $wx0 + 2 * $spacing) / $pitch}]
                        }
                    }
                }
            }
            set adjustment 0.0
            if {[dict exists $adjustments $layer_name]} {
                set adjustment [dict get $adjustments $layer_name]
            }
            set tracks [expr {$tracks + (floor(($x1 - $x0) / $pitch) - $blocked) * (1.0 - $adjustment)}]
        }
        set all [expr {[dict exists $crossing $name] ? [dict size [dict get $crossing $name]] : 0}]
        set signals [expr {[dict exists $through $name] ? [dict get $through $name] : 0}]
        puts $out [format "%-12s %8.1f %8d %8d %8.0f %7.0f%%" $name [expr {$x1 - $x0}] $all $signals $tracks \
            [expr {100.0 * $signals / max($tracks, 1.0)}]]
    }
    close $out
}

# Puts the cells that a macro's read data pins drive, and the flip-flops
# behind them, level with their pin in the channel, for legalization to settle.
proc place_read_registers {master_name halo} {
    set moved 0
    foreach {role inst} [sram_instances $master_name] {
        set bbox [$inst getBBox]
        foreach box [macro_pin_boxes $inst dout1*] {
            lassign $box pin x0 y0 x1 y1
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set side [pin_side $inst $box]
            set y [dbu [expr {($y0 + $y1) / 2.0}]]
            set step 0
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $inst || ![$load isInputSignal]} {
                    continue
                }
                set stage [list $cell]
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        foreach next [[$output getNet] getITerms] {
                            if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
                                lappend stage [$next getInst]
                            }
                        }
                    }
                }
                foreach cell $stage {
                    set offset [dbu [expr {$halo + 1.0 + 6.0 * $step}]]
                    set width [[$cell getMaster] getWidth]
                    if {$side eq "east"} {
                        set x [expr {[$bbox xMax] + $offset}]
                    } else {
                        set x [expr {[$bbox xMin] - $offset - $width}]
                    }
                    $cell setLocation $x [expr {$y - [[$cell getMaster] getHeight] / 2}]
                    $cell setPlacementStatus PLACED
                    incr step
                    incr moved
                }
            }
        }
    }
    return $moved
}

# Cells that belong to no region (buffers and gates added by repair, scan and
# the clock tree) join the region in which they were put, so that legalization
# leaves them there. The regions cover the whole central channel, and the
# legalizer would move a loose cell out of every region.
proc adopt_loose_cells {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {![llength $groups]} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region $regions {
            lassign $region x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    return $adopted
}

proc release_regions {} {
    set block [ord::get_db_block]
    set released 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
        incr released
    }
    puts "regions released: $released"
}
