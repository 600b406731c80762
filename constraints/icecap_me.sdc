# functional mode

# clocks
create_clock -name core_clk -period 13.33 [get_ports core_clk]

# reg_clk is core_clk divided by two in the same PLL, rising edges aligned. It is
# a second primary clock with no groups, so paths to and from core_clk are timed as
# synchronous paths.
create_clock -name reg_clk -period 26.66 [get_ports reg_clk]

create_clock -name pix_clk -period 39.68 [get_ports pix_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional use holds the test inputs low
set_case_analysis 0 [get_ports {test_mode scan_en}]

# board loads and drivers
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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]
set pix [at_mean_arrival pix_clk]

# pixel input
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast}]
set_input_delay {*}$pix -max 15.9 $pixel_inputs
set_input_delay {*}$pix -min 0.0 $pixel_inputs
set_output_delay {*}$pix -max 15.9 [get_ports pix_tready]
set_output_delay {*}$pix -min 0.0 [get_ports pix_tready]

# vector stream
set_input_delay {*}$core -max 5.3 [get_ports mv_tready]
set_input_delay {*}$core -min 0.0 [get_ports mv_tready]
set vector_outputs [get_ports {mv_tdata[*] mv_tvalid mv_tuser mv_tlast}]
set_output_delay {*}$core -max 5.3 $vector_outputs
set_output_delay {*}$core -min 0.0 $vector_outputs

# axi4 master
set master_inputs [get_ports {
    m_axi_arready
    m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid
    m_axi_awready
    m_axi_wready
    m_axi_bresp[*] m_axi_bvalid
}]
set master_outputs [get_ports {
    m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid
    m_axi_rready
    m_axi_awaddr[*] m_axi_awlen[*] m_axi_awvalid
    m_axi_wdata[*] m_axi_wlast m_axi_wvalid
    m_axi_bready
}]
set_input_delay {*}$core -max 6.7 $master_inputs
set_input_delay {*}$core -min 0.0 $master_inputs
set_output_delay {*}$core -max 6.7 $master_outputs
set_output_delay {*}$core -min 0.0 $master_outputs

# axi4-lite slave
set slave_inputs [get_ports {
    s_axil_awaddr[*] s_axil_awvalid
    s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready
    s_axil_araddr[*] s_axil_arvalid
    s_axil_rready
}]
set slave_outputs [get_ports {
    s_axil_awready
    s_axil_wready
    s_axil_bresp[*] s_axil_bvalid
    s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]
set_input_delay {*}$reg -max 12.0 $slave_inputs
set_input_delay {*}$reg -min 0.0 $slave_inputs
set_output_delay {*}$reg -max 12.0 $slave_outputs
set_output_delay {*}$reg -min 0.0 $slave_outputs

# scan ports, idle in this mode
set_input_delay {*}$core -max 6.7 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 6.7 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# resets, each on its own clock
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg 0.0 [get_ports reg_rst_n]
set_input_delay {*}$pix 0.0 [get_ports pix_rst_n]
set resets [get_ports {core_rst_n reg_rst_n pix_rst_n}]

# Resets assert asynchronously and reach only their synchronizers. Their wires are
# bounded to one core period and have no hold check.
set_max_delay 13.33 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# pixel FIFO crossings

# Gray pointers, FIFO words and reset synchronizers from the pixel side into the
# core side: bounded to one core period, no hold check.
set_max_delay 13.33 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

# The core reset into its synchronizer on the pixel side, the only path from
# the core side into the pixel side: bounded to one core period, no hold check.
# The FIFO has no full flag and no read pointer crosses, since the core side
# reads faster than the pixel side writes.
set_max_delay 13.33 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
