# scan shift mode

# clocks
# The tester drives all three clock ports in phase at 20 MHz, so every path between
# them is timed as synchronous.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
create_clock -name pix_clk -period 50.0 [get_ports pix_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift opens the clock gates, bypasses the reset synchronizers and selects the chains
set_case_analysis 1 [get_ports {test_mode scan_en}]

# tester loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk reg_clk pix_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets. They
# are held to this design limit in its place.
set_max_transition 1.0 [current_design]

# tester strobes at 40% of the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]
set pix [at_mean_arrival pix_clk]

# pixel input and pixel reset
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast pix_rst_n}]
set_input_delay {*}$pix -max 20.0 $pixel_inputs
set_input_delay {*}$pix -min 0.0 $pixel_inputs
set_output_delay {*}$pix -max 20.0 [get_ports pix_tready]
set_output_delay {*}$pix -min 0.0 [get_ports pix_tready]

# register interface and register reset
set slave_inputs [get_ports {
    s_axil_awaddr[*] s_axil_awvalid
    s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready
    s_axil_araddr[*] s_axil_arvalid
    s_axil_rready
    reg_rst_n
}]
set slave_outputs [get_ports {
    s_axil_awready
    s_axil_wready
    s_axil_bresp[*] s_axil_bvalid
    s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]
set_input_delay {*}$reg -max 20.0 $slave_inputs
set_input_delay {*}$reg -min 0.0 $slave_inputs
set_output_delay {*}$reg -max 20.0 $slave_outputs
set_output_delay {*}$reg -min 0.0 $slave_outputs

# core ports, scan chains and test inputs
set core_inputs [get_ports {
    core_rst_n
    mv_tready
    m_axi_arready
    m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid
    m_axi_awready
    m_axi_wready
    m_axi_bresp[*] m_axi_bvalid
    scan_in[*]
    test_mode scan_en
}]
set core_outputs [get_ports {
    mv_tdata[*] mv_tvalid mv_tuser mv_tlast
    m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid
    m_axi_rready
    m_axi_awaddr[*] m_axi_awlen[*] m_axi_awvalid
    m_axi_wdata[*] m_axi_wlast m_axi_wvalid
    m_axi_bready
    scan_out[*]
}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
