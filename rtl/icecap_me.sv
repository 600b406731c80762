module icecap_me #(
    parameter int REFINE_LANES = 80
) (
    // clocks and resets
    input  logic        core_clk,
    input  logic        reg_clk,
    input  logic        pix_clk,
    input  logic        core_rst_n,
    input  logic        reg_rst_n,
    input  logic        pix_rst_n,

    // pixel input
    input  logic [7:0]  pix_tdata,
    input  logic        pix_tvalid,
    output logic        pix_tready,
    input  logic        pix_tuser,
    input  logic        pix_tlast,

    // vector stream
    output logic [31:0] mv_tdata,
    output logic        mv_tvalid,
    input  logic        mv_tready,
    output logic        mv_tuser,
    output logic        mv_tlast,

    // axi4 master
    output logic [31:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,
    output logic [31:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,
    output logic [63:0] m_axi_wdata,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready,

    // axi4-lite slave
    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // chains are stitched in the layout
    assign scan_out = 8'b0;

endmodule
