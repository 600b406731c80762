`timescale 1ns / 1ps

module icecap_me_scan_tb;

    // chain lengths and element outputs of the layout
    `include "scan_chains.svh"

    localparam real PERIOD = 50.0;
    localparam int EXTRA_CYCLES = 100;
    localparam int CYCLES = 2 * MAX_LENGTH + EXTRA_CYCLES;

    logic       clock = 1'b0;
    logic       test_mode = 1'b1;
    logic       scan_en = 1'b1;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    icecap_me dut (
        .core_clk       (clock),
        .reg_clk        (clock),
        .pix_clk        (clock),
        .core_rst_n     (1'b1),
        .reg_rst_n      (1'b1),
        .pix_rst_n      (1'b1),
        .pix_tdata      (8'h00),
        .pix_tvalid     (1'b0),
        .pix_tready     (),
        .pix_tuser      (1'b0),
        .pix_tlast      (1'b0),
        .mv_tdata       (),
        .mv_tvalid      (),
        .mv_tready      (1'b0),
        .mv_tuser       (),
        .mv_tlast       (),
        .m_axi_araddr   (),
        .m_axi_arlen    (),
        .m_axi_arvalid  (),
        .m_axi_arready  (1'b0),
        .m_axi_rdata    (64'h0),
        .m_axi_rresp    (2'b00),
        .m_axi_rlast    (1'b0),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (),
        .m_axi_awaddr   (),
        .m_axi_awlen    (),
        .m_axi_awvalid  (),
        .m_axi_awready  (1'b0),
        .m_axi_wdata    (),
        .m_axi_wlast    (),
        .m_axi_wvalid   (),
        .m_axi_wready   (1'b0),
        .m_axi_bresp    (2'b00),
        .m_axi_bvalid   (1'b0),
        .m_axi_bready   (),
        .s_axil_awaddr  (8'h00),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   (32'h0),
        .s_axil_wstrb   (4'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (8'h00),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    logic       sent     [CHAINS][CYCLES];
    logic       received [CHAINS][CYCLES];
    logic [30:0] sequence_state [CHAINS];
    int         failures = 0;

    // prbs31, a different start for each chain
    function automatic logic next_bit(int chain);
        logic feedback;
        feedback = sequence_state[chain][30] ^ sequence_state[chain][27];
        sequence_state[chain] = {sequence_state[chain][29:0], feedback};
        return feedback;
    endfunction

    initial begin
        int mismatches;
        int unknown;
        int filling_unknown;
        int positions_wrong;
        int first_wrong;
        logic [7:0] held_out;
        logic [7:0] out_without_scan_en;

        for (int chain = 0; chain < CHAINS; chain++) begin
            sequence_state[chain] = 31'h5a5a_1234 ^ (31'(chain + 1) * 31'h0123_4567);
        end

        // shift: drive with the clock low, strobe at 20% of the period, rise at half
        // The last fill alternates, so that two neighbours in swapped order always hold
        // different bits; a random fill leaves half of such swaps unseen.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle] = next_bit(chain);
                if (cycle >= CYCLES - MAX_LENGTH) begin
                    sent[chain][cycle] = ((CYCLES - CHAIN_LENGTH[chain] - cycle) % 2) == 0;
                end
                // a one reaches each chain's end for the gating check below
                if (cycle == CYCLES - CHAIN_LENGTH[chain]) begin
                    sent[chain][cycle] = 1'b1;
                end
                scan_in[chain] = sent[chain][cycle];
            end
            #(PERIOD * 0.2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = scan_out[chain];
            end
            #(PERIOD * 0.3);
            clock = 1'b1;
            #(PERIOD * 0.5);
            clock = 1'b0;
        end
        #(PERIOD * 0.2);

        // scan_out against scan_in one chain length earlier
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches = 0;
            unknown = 0;
            filling_unknown = 0;
            first_wrong = -1;
            for (int cycle = 0; cycle < CHAIN_LENGTH[chain]; cycle++) begin
                filling_unknown += $isunknown(received[chain][cycle]);
            end
            for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
                if (received[chain][cycle] !== sent[chain][cycle - CHAIN_LENGTH[chain]]) begin
                    if ($isunknown(received[chain][cycle])) begin
                        unknown++;
                    end else begin
                        mismatches++;
                    end
                    if (first_wrong < 0) begin
                        first_wrong = cycle;
                    end
                end
            end

            // every element holds the bit shifted in as many cycles ago as its position
            positions_wrong = 0;
            for (int element = 0; element < ELEMENTS; element++) begin
                if (ELEMENT_CHAIN[element] == chain
                        && element_value[element] !== sent[chain][CYCLES - 1 - ELEMENT_POSITION[element]]) begin
                    if (positions_wrong < 5) begin
                        $display("FAIL  chain %0d position %0d: %s holds %b, expected %b", chain,
                                 ELEMENT_POSITION[element], element_name[element], element_value[element],
                                 sent[chain][CYCLES - 1 - ELEMENT_POSITION[element]]);
                    end
                    positions_wrong++;
                end
            end

            $display("%s, %s", $sformatf("chain %0d: length %0d, lockups %0d, cycles %0d, unknown while filling %0d",
                                         chain, CHAIN_LENGTH[chain], CHAIN_LOCKUPS[chain], CYCLES, filling_unknown),
                     $sformatf("compared %0d, mismatches %0d, unknown %0d, elements out of place %0d",
                               CYCLES - CHAIN_LENGTH[chain], mismatches, unknown, positions_wrong));
            if (mismatches > 0 || unknown > 0) begin
                $display("FAIL  chain %0d scan_out: %0d mismatches and %0d unknown, first in cycle %0d",
                         chain, mismatches, unknown, first_wrong);
                failures++;
            end
            if (positions_wrong > 0) begin
                $display("FAIL  chain %0d order: %0d elements out of place", chain, positions_wrong);
                failures++;
            end
        end

        // scan_out follows the chain ends in test mode and is low outside it
        held_out = scan_out;
        scan_en = 1'b0;
        #(PERIOD * 0.1);
        out_without_scan_en = scan_out;
        scan_en = 1'b1;
        test_mode = 1'b0;
        #(PERIOD * 0.1);
        if (held_out !== 8'hff) begin
            $display("FAIL  scan_out gating: chain ends show %b in test mode, expected all ones", held_out);
            failures++;
        end
        if (scan_out !== 8'h00) begin
            $display("FAIL  scan_out gating: %b with test_mode low", scan_out);
            failures++;
        end
        $display("scan_out: %b in test mode, %b with scan_en low, %b with test_mode low", held_out,
                 out_without_scan_en, scan_out);

        if (failures == 0) begin
            $display("scan shift: pass (%0d chains, %0d cycles)", CHAINS, CYCLES);
            $finish;
        end
        $display("scan shift: FAIL (%0d failures)", failures);
        $error("scan shift failed");
        $finish;
    end

endmodule
