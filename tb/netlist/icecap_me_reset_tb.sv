`timescale 1ns / 1ps

module icecap_me_reset_tb;

    localparam real CORE_PERIOD = 13.333;
    localparam real PIX_PERIOD = 39.683;
    localparam real PIX_PHASE = 7.1;

    // minimum lengths: 4 pix_clk cycles for the core and pixel resets, 4 reg_clk cycles for the register reset
    localparam real PIX_RESET_LENGTH = 4 * PIX_PERIOD;
    localparam real REG_RESET_LENGTH = 4 * 2 * CORE_PERIOD;
    localparam real RESET_LENGTH = (PIX_RESET_LENGTH > REG_RESET_LENGTH ? PIX_RESET_LENGTH : REG_RESET_LENGTH) + 1.0;

    // checks start 3 pix_clk edges after the assertion and reach full strength after the release
    localparam real RESET_SETTLE = PIX_PHASE + 2 * PIX_PERIOD + 1.0;
    localparam real RELEASE_SETTLE = 12 * PIX_PERIOD;
    localparam int IDLE_CYCLES = 600;
    localparam int READ_TIMEOUT = 64;

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic pix_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic pix_rst_n = 1'b0;

    // register interface
    logic [7:0]  s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_rready = 1'b0;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;

    // stream and memory outputs
    wire         pix_tready;
    wire  [31:0] mv_tdata;
    wire         mv_tvalid;
    wire         mv_tuser;
    wire         mv_tlast;
    wire  [31:0] m_axi_araddr;
    wire  [7:0]  m_axi_arlen;
    wire         m_axi_arvalid;
    wire         m_axi_rready;
    wire  [31:0] m_axi_awaddr;
    wire  [7:0]  m_axi_awlen;
    wire         m_axi_awvalid;
    wire  [63:0] m_axi_wdata;
    wire         m_axi_wlast;
    wire         m_axi_wvalid;
    wire         m_axi_bready;
    wire  [7:0]  scan_out;

    icecap_me dut (
        .core_clk       (core_clk),
        .reg_clk        (reg_clk),
        .pix_clk        (pix_clk),
        .core_rst_n     (core_rst_n),
        .reg_rst_n      (reg_rst_n),
        .pix_rst_n      (pix_rst_n),
        .pix_tdata      (8'h00),
        .pix_tvalid     (1'b0),
        .pix_tready     (pix_tready),
        .pix_tuser      (1'b0),
        .pix_tlast      (1'b0),
        .mv_tdata       (mv_tdata),
        .mv_tvalid      (mv_tvalid),
        .mv_tready      (1'b1),
        .mv_tuser       (mv_tuser),
        .mv_tlast       (mv_tlast),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (1'b1),
        .m_axi_rdata    (64'h0),
        .m_axi_rresp    (2'b00),
        .m_axi_rlast    (1'b0),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (m_axi_rready),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (1'b1),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (1'b1),
        .m_axi_bresp    (2'b00),
        .m_axi_bvalid   (1'b0),
        .m_axi_bready   (m_axi_bready),
        .s_axil_awaddr  (8'h00),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'h0),
        .s_axil_wstrb   (4'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // clocks: reg_clk is core_clk divided by two with rising edges aligned
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    always @(posedge core_clk) begin
        reg_clk <= ~reg_clk;
    end

    initial begin
        #(PIX_PHASE);
        forever begin
            pix_clk = 1'b1;
            #(PIX_PERIOD / 2);
            pix_clk = 1'b0;
            #(PIX_PERIOD / 2);
        end
    end

    int failures = 0;
    int unknown_reports = 0;
    int samples = 0;
    int reset_samples = 0;
    bit in_reset = 1'b1;
    bit checking = 1'b0;
    bit settled = 1'b0;

    task automatic fail(string text);
        $display("FAIL  %0t: %s", $realtime, text);
        failures++;
    endtask

    // control outputs: valids, readies, responses, last and user flags and scan outputs
    function automatic string unknown_controls();
        string names = "";
        if ($isunknown(pix_tready)) names = {names, " pix_tready"};
        if ($isunknown(mv_tvalid)) names = {names, " mv_tvalid"};
        if ($isunknown(mv_tlast)) names = {names, " mv_tlast"};
        if ($isunknown(mv_tuser)) names = {names, " mv_tuser"};
        if ($isunknown(m_axi_arvalid)) names = {names, " m_axi_arvalid"};
        if ($isunknown(m_axi_rready)) names = {names, " m_axi_rready"};
        if ($isunknown(m_axi_awvalid)) names = {names, " m_axi_awvalid"};
        if ($isunknown(m_axi_wvalid)) names = {names, " m_axi_wvalid"};
        if ($isunknown(m_axi_wlast)) names = {names, " m_axi_wlast"};
        if ($isunknown(m_axi_bready)) names = {names, " m_axi_bready"};
        if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
        if ($isunknown(s_axil_wready)) names = {names, " s_axil_wready"};
        if ($isunknown(s_axil_bvalid)) names = {names, " s_axil_bvalid"};
        if ($isunknown(s_axil_bresp)) names = {names, " s_axil_bresp"};
        if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
        if ($isunknown(s_axil_rvalid)) names = {names, " s_axil_rvalid"};
        if ($isunknown(s_axil_rresp)) names = {names, " s_axil_rresp"};
        if ($isunknown(scan_out)) names = {names, " scan_out"};
        return names;
    endfunction

    // beat fields must be known while their valid is high
    function automatic string unknown_payloads();
        string names = "";
        if (mv_tvalid === 1'b1 && $isunknown({mv_tdata, mv_tuser, mv_tlast})) names = {names, " mv_tdata/tuser/tlast"};
        if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arlen})) names = {names, " m_axi_araddr/arlen"};
        if (m_axi_awvalid === 1'b1 && $isunknown({m_axi_awaddr, m_axi_awlen})) names = {names, " m_axi_awaddr/awlen"};
        if (m_axi_wvalid === 1'b1 && $isunknown({m_axi_wdata, m_axi_wlast})) names = {names, " m_axi_wdata/wlast"};
        if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) names = {names, " s_axil_rdata"};
        return names;
    endfunction

    // what the Resets section asks while every reset is asserted
    function automatic string wrong_in_reset();
        string names = "";
        if (pix_tready !== 1'b0) names = {names, " pix_tready"};
        if (m_axi_rready !== 1'b0) names = {names, " m_axi_rready"};
        if (m_axi_bready !== 1'b0) names = {names, " m_axi_bready"};
        if (s_axil_awready !== 1'b0) names = {names, " s_axil_awready"};
        if (s_axil_wready !== 1'b0) names = {names, " s_axil_wready"};
        if (s_axil_arready !== 1'b0) names = {names, " s_axil_arready"};
        if (mv_tvalid !== 1'b0) names = {names, " mv_tvalid"};
        if (m_axi_arvalid !== 1'b0) names = {names, " m_axi_arvalid"};
        if (m_axi_awvalid !== 1'b0) names = {names, " m_axi_awvalid"};
        if (m_axi_wvalid !== 1'b0) names = {names, " m_axi_wvalid"};
        if (s_axil_bvalid !== 1'b0) names = {names, " s_axil_bvalid"};
        if (s_axil_rvalid !== 1'b0) names = {names, " s_axil_rvalid"};
        return names;
    endfunction

    // an idle block out of reset: no traffic, ready for pixels and memory responses
    function automatic string wrong_when_idle();
        string names = "";
        if (pix_tready !== 1'b1) names = {names, " pix_tready"};
        if (m_axi_rready !== 1'b1) names = {names, " m_axi_rready"};
        if (m_axi_bready !== 1'b1) names = {names, " m_axi_bready"};
        if (mv_tvalid !== 1'b0) names = {names, " mv_tvalid"};
        if (m_axi_arvalid !== 1'b0) names = {names, " m_axi_arvalid"};
        if (m_axi_awvalid !== 1'b0) names = {names, " m_axi_awvalid"};
        if (m_axi_wvalid !== 1'b0) names = {names, " m_axi_wvalid"};
        if (s_axil_bvalid !== 1'b0) names = {names, " s_axil_bvalid"};
        return names;
    endfunction

    // one sample a core_clk cycle, at its falling edge
    always @(negedge core_clk) begin
        string names;
        if (checking) begin
            samples++;
            reset_samples += in_reset;
            names = {unknown_controls(), unknown_payloads()};
            if (names != "") begin
                if (unknown_reports < 10) begin
                    fail($sformatf("unknown control output:%s", names));
                end else begin
                    failures++;
                end
                unknown_reports++;
            end
            if (scan_out !== 8'h00) begin
                fail($sformatf("scan_out %b with test_mode low", scan_out));
            end
            names = in_reset ? wrong_in_reset() : settled ? wrong_when_idle() : "";
            if (names != "") begin
                fail($sformatf("%s:%s", in_reset ? "not quiet in reset" : "not idle", names));
            end
        end
    end

    // requests leave just after a rising edge, outputs are sampled at the falling edge before the next
    task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] response,
                                 input bit data_checked, input string name);
        int waited = 0;

        @(posedge reg_clk);
        #1;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (s_axil_arready !== 1'b1 && waited < READ_TIMEOUT);
        @(posedge reg_clk);
        #1;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (s_axil_rvalid !== 1'b1 && waited < READ_TIMEOUT);

        if (waited >= READ_TIMEOUT) begin
            fail($sformatf("read of %s (0x%02h) not answered in %0d reg_clk cycles", name, address, READ_TIMEOUT));
        end else if ($isunknown(s_axil_rdata) || $isunknown(s_axil_rresp)) begin
            fail($sformatf("read of %s (0x%02h): data %h, response %b", name, address, s_axil_rdata, s_axil_rresp));
        end else if (s_axil_rresp !== response || (data_checked && s_axil_rdata !== expected)) begin
            fail($sformatf("read of %s (0x%02h): data 0x%08h, response %b, expected 0x%08h, %b", name, address,
                           s_axil_rdata, s_axil_rresp, expected, response));
        end else begin
            $display("read %s (0x%02h): 0x%08h, response %b", name, address, s_axil_rdata, s_axil_rresp);
        end
        @(posedge reg_clk);
        #1;
        s_axil_rready = 1'b0;
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);

        // every reset from time zero, released together after the longest minimum
        #(RESET_SETTLE);
        checking = 1'b1;
        #(RESET_LENGTH - RESET_SETTLE);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        pix_rst_n = 1'b1;
        in_reset = 1'b0;
        #(RELEASE_SETTLE);
        settled = 1'b1;
        repeat (IDLE_CYCLES) @(posedge core_clk);

        // reset values of the Registers section
        read_register(8'h00, 32'h1CEC_0100, 2'b00, 1'b1, "ID");
        read_register(8'h04, 32'h0000_0000, 2'b00, 1'b1, "CTRL");
        read_register(8'h08, 32'h0000_001E, 2'b00, 1'b1, "FRAME_ROWS");
        read_register(8'h0C, 32'h0000_0000, 2'b00, 1'b1, "REF_BASE");
        read_register(8'h10, 32'h0000_0280, 2'b00, 1'b1, "REF_STRIDE");
        read_register(8'h14, 32'h0000_0000, 2'b00, 1'b1, "DEC_BASE0");
        read_register(8'h18, 32'h0000_0000, 2'b00, 1'b1, "DEC_BASE1");
        read_register(8'h1C, 32'h0000_0000, 2'b00, 1'b1, "STATUS");
        read_register(8'h20, 32'h0000_0000, 2'b00, 1'b1, "COMMAND");
        read_register(8'h24, 32'h0000_0000, 2'b00, 1'b1, "FRAME_COUNT");
        read_register(8'h28, 32'h0000_0000, 2'b00, 1'b1, "DROP_COUNT");
        read_register(8'h2C, 32'h0000_0000, 2'b00, 1'b1, "SKIP_COUNT");
        read_register(8'h30, 32'h0000_0000, 2'b00, 1'b1, "ERROR_COUNT");
        read_register(8'h40, 32'h0000_0000, 2'b11, 1'b1, "unlisted");
        read_register(8'h02, 32'h0000_0000, 2'b10, 1'b0, "misaligned");
        repeat (100) @(posedge core_clk);

        $display("four-state: %0d samples (%0d in reset), %0d with unknown control outputs", samples, reset_samples,
                 unknown_reports);
        if (failures == 0) begin
            $display("four-state: pass");
            $finish;
        end
        $display("four-state: FAIL (%0d failures)", failures);
        $error("four-state check failed");
        $finish;
    end

endmodule
