set design icecap_me
set flow_dir [file normalize [file dirname [info script]]]
set root [file normalize $flow_dir/../..]
source $root/flow/lib/floorplan.tcl
source $root/flow/lib/gates.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/reports.tcl
source $root/flow/lib/clock.tcl
source $root/flow/lib/reset.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# repairs that use the router's own commands
source [setting PNR_HOOKS $root/tools/layout_hooks.tcl]

# inputs
set build_dir [setting PNR_DIR $root/build/pnr]
set netlist [setting PNR_NETLIST $root/build/synth/icecap_me.v]
set sdc_file [setting PNR_SDC $root/constraints/icecap_me.sdc]
set shift_sdc_file [setting PNR_SHIFT_SDC $root/constraints/icecap_me_shift.sdc]
set dont_use_file [setting PNR_DONT_USE $root/build/cells/dont_use.txt]
set threads [setting PNR_THREADS 4]

# kit views; the SRAM and cell LEFs are the run-time copies made by the flow
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef [setting PNR_CELL_LEF $build_dir/cells/sky130_fd_sc_hd.lef]
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef [setting PNR_SRAM_LEF $build_dir/macros/$sram_master.lef]
set sram_lib [setting PNR_SRAM_LIB $build_dir/macros/${sram_master}_TT_1p8V_25C.lib]

# cells
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

# These cells break the npc.2 spacing beside some neighbours (o21ai, o32ai,
# xor2), so they keep a free site on either side at every legalization.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set pin_buffer sky130_fd_sc_hd__buf_4
set power_net vccd1
set ground_net vssd1

# Probe cells are buffers with their output on met5, which carries only the
# power grid here. Netlist instances are swapped for buf_8 at the floorplan.
set probe_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8}
set probe_twin sky130_fd_sc_hd__buf_8

# outline, derived in the floorplan document
set core_rows 624
set edge_strip 40.48
set channel_widths {100.28 100.28 100.28 100.28}
set core_margin {10.12 35.36 10.12 35.36}
set macro_halo 2.0
set macro_spacing_min 60.0
set utilization_target 0.45
set utilization_tolerance 0.015
set placed_utilization_limit 0.55

# macros: columns west to east, north row then south row
set macro_columns {
    {dec_ref bank0 bank1 bank2 bank3}
    {dec_cur bank4 bank5 bank6 bank7}
}

# read data side of each column, alternating so that a channel sees either
# two read sides or two write sides
set read_sides {east west east west east}

# placement regions: units and boxes over the floorplan landmarks. The
# datapath takes the central channel and stubs of the vertical channels next
# to it; the port registers and the register file take the channels' north ends.
# The search region, whose wiring is the densest, takes its area in the
# central channel rather than in the narrow stub of channel 2, which goes to
# the coarse region, and the stub of channel 1 to the front region; these two
# stubs stand below the next region's part of the central channel.
set regions {
    front {
        units {u_pixel_fifo u_line_counter u_decimator}
        boxes {
            {$core_left $central_bottom $front_right $central_top}
            {$ch0_free_left $south_stub $ch0_free_right $central_bottom}
            {$ch1_free_left $south_stub $ch1_free_right $central_bottom}
        }
    }
    coarse {
        units {u_coarse u_reference_reader}
        boxes {
            {$front_right $central_bottom $coarse_right $central_top}
            {$ch2_free_left $south_stub $ch2_free_right $central_bottom}
        }
    }
    search {
        units {u_patch_fetch u_refine u_ring}
        boxes {
            {$coarse_right $central_bottom $search_right $central_top}
            {$ch3_free_left $south_stub $ch3_free_right $central_bottom}
            {$ch4_free_left $short_south_stub $ch4_free_right $central_bottom}
            {$ch4_free_left $central_top $ch4_free_right $north_stub}
        }
    }
    output {
        units {u_vector_out}
        boxes {
            {$search_right $central_bottom $core_right $central_top}
        }
    }
    registers {
        units {u_registers}
        boxes {
            {$ch4_free_left $registers_bottom $ch4_free_right $core_top}
        }
    }
    ports {
        units {u_axi_master u_row_writer}
        boxes {
            {$ch1_free_left $port_bottom $ch1_free_right $core_top}
            {$ch2_free_left $port_bottom $ch2_free_right $core_top}
            {$ch3_free_left $port_bottom $ch3_free_right $core_top}
        }
    }
}

# the register file's cells on the core clock that stand with their readers,
# the regions of the readers they follow, and the cells that stand with the
# line counter, which loads them: the staged and the committed configuration
set reader_placed {u_registers core_clk {front coarse} {front {u_registers.stage_* u_registers.force_* u_registers.window_ok*}}}

# region edges in the central channel, placed so that the front, coarse and
# search regions keep the areas planned for them (Floorplan, Regions)
set region_edges {
    front_right {$col1_right - 192}
    coarse_right {$col2_right - 207}
    search_right {$core_right - 80}
}
set south_stub_height 600.0
set short_south_stub_height 300.0
set north_stub_height 150.0
set port_region_height 300.0
set registers_region_height 400.0
set read_register_width 24.0
set mouth_depth 100.0
set mouth_density 30
set region_density_limit 0.60
set placed_density_limit 0.66

# pins: north edge groups over the channels that lead to their users, and
# groups on the other edges with their spans
set pin_groups {
    ch1 {m_axi_aw* m_axi_w* m_axi_b*}
    ch2 {m_axi_r*}
    ch3 {m_axi_ar* core_clk reg_clk pix_clk core_rst_n reg_rst_n pix_rst_n}
    ch4 {s_axil_*}
}
set pin_sides {
    {left {$central_bottom + 10} {$central_top - 10} {pix_t*}}
    {right {$central_bottom + 10} {$central_top - 10} {mv_t*}}
    {bottom {$ch2_left + 2} {$ch3_right - 2} {scan_* test_mode}}
}
set pin_layers_vertical {met2 met4}
set pin_layers_horizontal {met3}

# routing
set signal_layers met1-met4
set clock_layers met3-met4
# An adjustment removes whole tracks from a gcell edge, so 10% took 15.6% of
# met3 and 16.5% of met4. These two keep their full capacity.
set route_adjustments {met1 0.20 met2 0.25 met3 0 met4 0}
set vertical_layers {met2 met4}
# layer relief after the repair on the global routes: the lower layer of
# each direction, the upper pair, the rounds, and the most nets it may move
set relief_layers {Horizontal met1 Vertical met2}
set relief_upper met3-met4
set relief_rounds 30
set relief_max_nets 50
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
# Free row space takes decap cells after routing, since they have no shapes
# above li1 but their rails. fill_2 and fill_1 take the gaps that are left.
set filler_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set padding_filler sky130_fd_sc_hd__fill_1
set route_time_limit 3600

# wire parasitics for estimates, from the kit's max extraction rules at
# minimum width with a free track on either side
set layer_rc {
    met1 {8.32e-4 1.68e-4}
    met2 {8.32e-4 1.43e-4}
    met3 {1.16e-4 1.68e-4}
    met4 {1.16e-4 1.46e-4}
    met5 {1.21e-5 1.08e-4}
}

# The fast corner takes the min rules, whose tables give 0.56 of the max
# rules' resistance and about 0.87 of their capacitance on met1 to met4. The
# values above leave a free track beside each wire, and extracted clock trees
# came out 15 to 23% slower than estimated, so the slow corner's capacitance
# is raised by a quarter.
set corners {slow fast}
set corner_rc_scale {slow {1.0 1.25} fast {0.56 0.87}}

# scan: chains by location, lockup latches between clock domains
set scan_chains 8
set scan_band_width 20.0
set scan_domains {reg_clk 0 core_clk 1 pix_clk 2}
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_out_gate sky130_fd_sc_hd__and2_1
set scan_enable_buffer sky130_fd_sc_hd__buf_4
set port_buffer sky130_fd_sc_hd__buf_4

# clock distribution: the cell of each stage, and the load (pF, slow corner
# estimate), span (um, half perimeter) and fanout that it drives
set clock_stages {
    leaf {sky130_fd_sc_hd__clkbuf_8 0.065 300 32}
    gate {sky130_fd_sc_hd__sdlclkp_4 0.025 200 16}
    mid {sky130_fd_sc_hd__clkbuf_4 0.055 400 16}
    tap {sky130_fd_sc_hd__clkinv_8 0.14 1000 32}
    segment {sky130_fd_sc_hd__clkinv_8 0.20 3000 16}
    spine {sky130_fd_sc_hd__clkinv_8 5}
    root sky130_fd_sc_hd__clkinv_8
}
set clock_spine_levels 3
set clock_cell_sizes {
    {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8}
    {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
}
set clock_size_margin 0.1
# On the routed layout the branches are slowed less, since the cells changed
# after the balance (split leaves, delay buffers, timing repair) move the
# arrivals again, and the delay buffers close the spread from below.
set clock_routed_size_margin 0.15

# Sign-off holds clock pins to 150 ps at the typical corner, about 0.23 ns
# at the slow one, so the balance keeps leaf buffers under this.
set clock_sink_slew 0.20
# On the routed layout, a leaf buffer with a clock pin slower than this at
# ss is split in two. On the final layouts of three placement draws a leaf's
# slowest clock pin by sign-off's typical corner was at most 0.674 of the
# same pin by the flow's ss extraction, so 0.215 ns at ss keeps 150 ps at the
# typical corner with 5 ps left for the repairs that follow the split (run
# draw_margins).
set clock_split_slew 0.215
# On the routed layout, a clock gate copy of core_clk whose latest sink comes
# after this aim hands its farthest leaf buffer to another copy of its gate.
set clock_rehome_aim 3.40
# On the routed layout, a gate copy or mid buffer of core_clk whose latest
# sink comes after this aim hands that sink's leaf to a copy of itself.
# Sign-off's extraction reads the latest register 0.07 ns later than the
# flow's, most of it on the root and spine nets, and the repairs after this
# step moved the latest by up to 0.02 ns (run clock_split), so 3.35 ns keeps
# about 0.06 ns to the 3.5 ns target by sign-off's extraction.
set clock_relief_aim 3.35
set clock_wire_cap 0.00021
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
set clock_rule_name clock_spacing
set clock_rule_spacing *2
set clock_rule_stages {root spine segment}
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_2
# On the routed layout, branches whose earliest sink comes more than this
# before core_clk's latest are delayed by a buffer, 0.1 ns inside the
# spread target.
set clock_spread_aim 0.6
set clock_lag_buffer sky130_fd_sc_hd__clkbuf_1

# reset distribution: the buffer of each level from the sinks up, and the load
# (pF, slow corner estimate), span (um, half perimeter) and fanout that it
# drives; the last level repeats until the root at the bypass mux, with its
# load and fanout, can drive what is left
set reset_synchronizers {u_core_reset_sync u_reg_reset_sync u_pix_reset_sync}
set reset_levels {
    leaf {sky130_fd_sc_hd__buf_8 0.10 250 16}
    branch {sky130_fd_sc_hd__buf_8 0.12 600 12}
    trunk {sky130_fd_sc_hd__buf_8 0.15 5000 4}
}
set reset_root {sky130_fd_sc_hd__buf_8 0.15 4}
set reset_wire_cap 0.00021
# On the routed layout a reset net with a pin over the constraints' 1.0 ns
# less the routed repairs' 10% takes a buffer halfway (Reset distribution).
set reset_split_cell sky130_fd_sc_hd__buf_8
set reset_split_slew 0.9

# reg_clk is edge-aligned with core_clk: its mean latency is to be within
# 0.2 ns of core_clk's. Sign-off's extraction reads reg_clk's distribution
# 0.07 ns later against core_clk's than the flow's does (0.13 and 0.06 ns
# slower, run signoff_971ad3f), so the routed roots aim half of that before
# core_clk's mean by the flow's.
set clock_align_offset -0.035
set clock_latency_limit 3.5
set clock_skew_limit 0.7
set clock_sinks_min 17000
set clock_macro_pins 20
set hold_area_limit 0.08
set hold_margin 0.1

# The extracted trees spread wider than the estimates, so hold on the global
# routes is repaired with more in hand.
set routed_hold_margin 0.15

# The repair on the routed layout extracts one set of rules for both corners
# and times no typical corner, where sign-off found hold 0.024 ns short, so
# hold keeps a margin for both.
set eco_hold_margin 0.1
set routed_slew_margin 10

# placement
set place_density 0.62
set place_seed [setting PNR_PLACE_SEED 1]
set max_fanout 16

# The estimates before routing read slews and loads low against extraction,
# so repair keeps margins below the limits.
set slew_margin 40
set cap_margin 20
# On the global routes the margin is smaller: of the 562 driver pins over
# 0.6 ns there after the tree, 455 were at most 0.8 ns (release draw of 1.10, run
# test_enables), and the routed repairs, which keep 10% on the extracted
# wires, take the few that routing slows past the limit. On five placement
# draws the repair on the global routes then added 36 to 50% fewer buffers.
set route_slew_margin 20
set setup_margin 0.1
# The repairs of the routed layout keep the release's setup target of 0.5 ns
# at sign-off and the largest gap measured between the flow's extraction and
# sign-off's on a worst path, 0.31 ns on placement draw 3, where the flow
# read +0.118 ns and sign-off -0.195 ns (run draw_margins).
set routed_setup_margin 0.85

proc read_libraries {} {
    read_liberty $::slow_lib
    read_liberty $::sram_lib
}

# both corners, from the clock tree on; the SRAM has a typical view only
proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners lib [list $::slow_lib $::fast_lib] {
        read_liberty -corner $corner $lib
        read_liberty -corner $corner $::sram_lib
    }
    set ::corners_read 1
}

proc read_constraints {{path ""}} {
    read_sdc_checked [expr {$path eq "" ? $::sdc_file : $path}]
    if {[info exists ::corners_read]} {
        foreach corner $::corners {
            lassign [dict get $::corner_rc_scale $corner] resistance_scale capacitance_scale
            foreach {layer values} $::layer_rc {
                lassign $values resistance capacitance
                set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $resistance_scale}] \
                    -capacitance [expr {$capacitance * $capacitance_scale}]
            }
            set_wire_rc -corner $corner -signal -layers {met2 met3}
            set_wire_rc -corner $corner -clock -layers {met3 met4}
        }
    } else {
        foreach {layer values} $::layer_rc {
            lassign $values resistance capacitance
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc -signal -layers {met2 met3}
        set_wire_rc -clock -layers {met3 met4}
    }
    set_dont_use [concat [read_names $::dont_use_file] $::probe_cells]
}

# A routed stage's session: both corners, the database of the stage before,
# the constraints of one mode with the tree built, propagated clocks, the
# routing layers, and the padding for each legalization. The reports that
# follow take both corners' extracted parasitics.
proc open_routed_layout {stage {sdc ""}} {
    read_corner_libraries
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_placement_padding -masters $::padded_cells -left 1 -right 1
}

# Decap cells break the npc.2 spacing beside and2_0 too, so the free site on
# either side of each padded cell takes a fill_1 before the rows are filled.
proc place_fillers {} {
    set block [ord::get_db_block]
    set spacer [[ord::get_db] findMaster $::padding_filler]
    set site_width [$spacer getWidth]

    # sites beside the padded cells
    set sites {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::padded_cells} {
            set box [$inst getBBox]
            foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
                dict set sites "$x [$box yMin]" {}
            }
        }
    }

    # those that lie in a row and under no cell
    set free {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach site [dict keys $sites] {
            lassign $site x y
            if {$y == [$box yMin] && $x >= [$box xMin] && $x + $site_width <= [$box xMax]} {
                dict set free $site [$row getOrient]
            }
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
            dict unset free "$x [$box yMin]"
        }
    }

    dict for {site orient} $free {
        set inst [odb::dbInst_create $block $spacer FILLER_padding_[lindex $site 0]_[lindex $site 1]]
        $inst setOrient $orient
        $inst setLocation {*}$site
        $inst setPlacementStatus PLACED
    }
    puts "fill beside padded cells: [dict size $free] of [dict size $sites] sites"
    filler_placement $::filler_cells
}
