set design icecap_me
set flow_dir [file normalize [file dirname [info script]]]
set root [file normalize $flow_dir/../..]
source $root/flow/lib/floorplan.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# inputs
set build_dir [setting PNR_DIR $root/build/pnr]
set netlist [setting PNR_NETLIST $root/build/synth/icecap_me.v]
set sdc_file [setting PNR_SDC $root/constraints/icecap_me.sdc]
set dont_use_file [setting PNR_DONT_USE $root/build/cells/dont_use.txt]
set threads [setting PNR_THREADS 8]

# kit views; the SRAM views are the run-time copies made by the flow
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef [setting PNR_SRAM_LEF $build_dir/macros/$sram_master.lef]
set sram_lib [setting PNR_SRAM_LIB $build_dir/macros/${sram_master}_TT_1p8V_25C.lib]

# cells
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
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
set regions {
    front {
        units {u_pixel_fifo u_line_counter u_decimator}
        boxes {
            {$core_left $central_bottom $front_right $central_top}
            {$ch0_free_left $south_stub $ch0_free_right $central_bottom}
        }
    }
    coarse {
        units {u_coarse u_reference_reader}
        boxes {
            {$front_right $central_bottom $coarse_right $central_top}
            {$ch1_free_left $south_stub $ch1_free_right $central_bottom}
            {$ch1_free_left $central_top $ch1_free_right $north_stub}
        }
    }
    search {
        units {u_patch_fetch u_refine u_ring}
        boxes {
            {$coarse_right $central_bottom $search_right $central_top}
            {$ch2_free_left $south_stub $ch2_free_right $central_bottom}
            {$ch3_free_left $south_stub $ch3_free_right $central_bottom}
            {$ch3_free_left $central_top $ch3_free_right $north_stub}
            {$ch4_free_left $south_stub $ch4_free_right $central_bottom}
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

# region edges in the central channel
set region_edges {
    front_right {$col1_right - 110}
    coarse_right {$col2_right - 50}
    search_right {$core_right - 80}
}
set south_stub_height 600.0
set north_stub_height 150.0
set port_region_height 300.0
set registers_region_height 400.0
set read_register_width 24.0
set mouth_depth 40.0
set mouth_density 40
set region_density_limit 0.60
set placed_density_limit 0.66

# pins: north edge groups over the channels that lead to their users
set pin_groups {
    ch1 {m_axi_aw* m_axi_w* m_axi_b*}
    ch2 {m_axi_r*}
    ch3 {m_axi_ar* core_clk reg_clk pix_clk core_rst_n reg_rst_n pix_rst_n}
    ch4 {s_axil_*}
}
set pin_sides {
    left {pix_t*}
    right {mv_t*}
    bottom {scan_* test_mode}
}
set south_pin_span {ch2_left ch3_right}
set pin_layers_vertical {met2 met4}
set pin_layers_horizontal {met3}

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set route_adjustments {met1 0.45 met2 0.35 met3 0.20 met4 0.10}
set vertical_layers {met2 met4}

# wire parasitics for estimates, from the kit's max extraction rules at
# minimum width with a free track on either side
set layer_rc {
    met1 {8.32e-4 1.68e-4}
    met2 {8.32e-4 1.43e-4}
    met3 {1.16e-4 1.68e-4}
    met4 {1.16e-4 1.46e-4}
    met5 {1.21e-5 1.08e-4}
}

# placement
set place_density 0.62
set place_seed 1
set max_fanout 16
set setup_margin 0.1

proc read_libraries {} {
    read_liberty $::slow_lib
    read_liberty $::sram_lib
}

proc read_constraints {} {
    read_sdc $::sdc_file
    foreach {layer values} $::layer_rc {
        lassign $values resistance capacitance
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    set_dont_use [concat [read_names $::dont_use_file] $::probe_cells]
}
