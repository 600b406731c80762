source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $netlist
link_design $design
read_constraints
check_constraints
set block [ord::get_db_block]

# probe cells out
set probe_twin_master [[ord::get_db] findMaster $probe_twin]
set probes 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $probe_cells [[$inst getMaster] getName]] >= 0} {
        $inst swapMaster $probe_twin_master
        incr probes
    }
}
puts "probe cells swapped for $probe_twin: $probes"

# outline
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getHeight]]
set macro_height [microns [$sram getWidth]]
set site_width [microns [[find_site $site] getWidth]]
set row_height [microns [[find_site $site] getHeight]]
set core_width [expr {2 * $edge_strip + 5 * $macro_width}]
foreach width $channel_widths {
    set core_width [expr {$core_width + $width}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$core_rows * $row_height}]
lassign $core_margin margin_left margin_bottom margin_right margin_top
set core_left $margin_left
set core_bottom $margin_bottom
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $margin_right}] [expr {$core_top + $margin_top}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# macros, flush with the north and south core edges
set macros [sram_instances $sram_master]
set x [expr {$core_left + $edge_strip}]
for {set column 0} {$column < 5} {incr column} {
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set read_side [lindex $read_sides $column]
    foreach row {north south} roles $macro_columns {
        set role [lindex $roles $column]
        set y [expr {$row eq "north" ? $core_top - $macro_height : $core_bottom}]
        set inst [dict get $macros $role]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation [sram_orient $row $read_side] -exact
        $inst setPlacementStatus FIRM
    }
    if {$column < 4} {
        set x [expr {$x + $macro_width + [lindex $channel_widths $column]}]
    }
}
check_macros $macro_columns $read_sides
set marks [landmarks $macro_columns]
foreach {name term} $region_edges {
    dict set marks $name [lindex [landmark_box $marks [list $term]] 0]
}

# rows and taps; macros sit on the core edges, so no short rows are left
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 14 -tapcell_master $tap_cell

# The read data register of each macro and the cells between it and the
# read data pins stand beside those pins; the rest goes by unit.
set read_cells [dict create]
set read_owner [dict create]
foreach {role inst} $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match dout1* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst || ![$load isInputSignal]} {
                continue
            }
            dict set read_owner $cell $role
            if {[[$cell getMaster] isSequential]} {
                continue
            }
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach next [[$output getNet] getITerms] {
                    if {[$next isInputSignal] && [[[$next getInst] getMaster] isSequential]} {
                        dict set read_owner [$next getInst] $role
                    }
                }
            }
        }
    }
}
dict for {cell role} $read_owner {
    dict lappend read_cells $role $cell
}

set region_insts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $read_owner $inst]} {
        continue
    }
    dict lappend region_insts [unit_of [$inst getName]] $inst
}

# The register file's cells on the core clock stand with the units that read
# them, so that a path through them does not cross the die and back.
# A load in a region that is not followed counts for the register file's own.
lassign $reader_placed unit clock followed pinned
foreach {name region} $regions {
    if {$unit in [dict get $region units]} {
        set home $name
    }
}
set cell_region [dict create]
foreach {name region} $regions {
    foreach other [dict get $region units] {
        if {$other ne $unit && [dict exists $region_insts $other]} {
            foreach inst [dict get $region_insts $other] {
                dict set cell_region $inst [expr {$name in $followed ? $name : $home}]
            }
        }
    }
}
set reader_cells [reader_regions [dict get $region_insts $unit] $clock $home $cell_region $pinned]
set taken [dict create]
dict for {name cells} $reader_cells {
    foreach inst $cells {
        dict set taken $inst 1
    }
    puts "$unit cells with their readers in region $name: [llength $cells]"
}
dict set region_insts $unit [lmap inst [dict get $region_insts $unit] {
    expr {[dict exists $taken $inst] ? [continue] : $inst}
}]

foreach {name region} $regions {
    set db_region [odb::dbRegion_create $block $name]
    foreach box [dict get $region boxes] {
        lassign [landmark_box $marks $box] x0 y0 x1 y1
        odb::dbBox_create $db_region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $db_region $name]
    set count 0
    foreach unit [dict get $region units] {
        if {![dict exists $region_insts $unit]} {
            puts "region $name: unit $unit has no cells"
            continue
        }
        foreach inst [dict get $region_insts $unit] {
            $group addInst $inst
            incr count
        }
    }
    if {[dict exists $reader_cells $name]} {
        foreach inst [dict get $reader_cells $name] {
            $group addInst $inst
            incr count
        }
    }
    puts "region $name: $count cells"
}

# Each macro's read data register stands in the channel beside its read
# data pins, in a strip of its own.
foreach {role inst} $macros {
    set read_pins [macro_pin_boxes $inst dout1*]
    set side [pin_side $inst [lindex $read_pins 0]]
    set y0 1e9
    set y1 -1e9
    foreach box $read_pins {
        set y0 [expr {min($y0, [lindex $box 2])}]
        set y1 [expr {max($y1, [lindex $box 4])}]
    }
    set bbox [$inst getBBox]
    if {$side eq "east"} {
        set x0 [expr {[microns [$bbox xMax]] + $macro_halo}]
        set x1 [expr {$x0 + $read_register_width}]
    } else {
        set x1 [expr {[microns [$bbox xMin]] - $macro_halo}]
        set x0 [expr {$x1 - $read_register_width}]
    }
    set db_region [odb::dbRegion_create $block read_$role]
    odb::dbBox_create $db_region [dbu $x0] [dbu [expr {$y0 - 10}]] [dbu $x1] [dbu [expr {$y1 + 10}]]
    set group [odb::dbGroup_create $db_region read_$role]
    set cells {}
    if {[dict exists $read_cells $role]} {
        set cells [dict get $read_cells $role]
    }
    foreach cell $cells {
        $group addInst $cell
    }
    puts "region read_$role ($side): [llength $cells] cells"
}

# Wires between the vertical channels and the central channel crowd where
# they meet: cells there are held to a lower density.
for {set channel 1} {$channel < [llength $read_sides]} {incr channel} {
    set x0 [dict get $marks ch${channel}_left]
    set x1 [dict get $marks ch${channel}_right]
    foreach y [list [dict get $marks central_top] [dict get $marks central_bottom]] {
        create_blockage -region [list $x0 [expr {$y - $mouth_depth}] $x1 [expr {$y + $mouth_depth}]] \
            -max_density $mouth_density
    }
}

# scan twins, stitched after the first placement
swap_scan_flops

# starting cell areas of the block and each region, scan twins in, kept for
# the floorplan check
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
odb::dbDoubleProperty_create $block starting_cell_area $cell_area
foreach db_region [$block getRegions] {
    set area 0.0
    foreach group [$db_region getGroups] {
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    odb::dbDoubleProperty_create $db_region starting_cell_area $area
}

# pins
foreach {channel patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set x0 [expr {[dict get $marks ${channel}_left] + 2}]
    set x1 [expr {[dict get $marks ${channel}_right] - 2}]
    set_io_pin_constraint -pin_names $names -region top:$x0-$x1
}
foreach side $pin_sides {
    lassign $side edge low high patterns
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lassign [landmark_box $marks [list $low $high]] low high
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

source $flow_dir/pdn.tcl
check_supplies $power_net $ground_net

report_design_area
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
write_verilog $build_dir/1_floorplan.v
