module icecap_ring (
    input  logic         clk,
    input  logic         rst_n,

    // pixel groups
    input  logic         group_valid,
    input  logic         group_first,
    input  logic [8:0]   group_line,
    input  logic [4:0]   group_slot,
    input  logic [7:0]   group_column,
    input  logic [31:0]  group_data,

    // refinement read
    input  logic         ring_read_valid,
    input  logic [4:0]   ring_read_slot,
    input  logic [5:0]   ring_read_mb_x,
    output logic         ring_read_data_valid,
    output logic [127:0] ring_read_data
);

    localparam int BANKS = 8;
    localparam int WORDS_PER_LINE = 20;

    logic [BANKS-1:0] write_enable;
    logic [8:0]       write_address;
    logic [BANKS-1:0] read_enable;
    logic [8:0]       read_address;
    logic [31:0]      bank_data [BANKS];

    logic             read_valid_stage1;
    logic             read_valid_stage2;
    logic             read_half_stage1;
    logic             read_half_stage2;

    // write side
    always_comb begin
        write_enable = '0;
        write_enable[group_column[2:0]] = group_valid;
    end

    assign write_address = 9'(group_slot) * 9'(WORDS_PER_LINE) + 9'(group_column[7:3]);

    // read side
    // only the four banks of the requested half are read, so the other half keeps its old word
    assign read_enable = {{4{ring_read_valid & ring_read_mb_x[0]}}, {4{ring_read_valid & ~ring_read_mb_x[0]}}};

    assign read_address = 9'(ring_read_slot) * 9'(WORDS_PER_LINE) + 9'(ring_read_mb_x[5:1]);

    // banks
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        icecap_sram u_bank (
            .clk           (clk),
            .write_enable  (write_enable[bank]),
            .write_mask    (4'b1111),
            .write_address (write_address),
            .write_data    (group_data),
            .read_enable   (read_enable[bank]),
            .read_address  (read_address),
            .read_data     (bank_data[bank])
        );
    end

    // read pipeline
    // the half select moves only with its read, so the crossbar output holds between reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_stage1 <= 1'b0;
            read_valid_stage2 <= 1'b0;
            read_half_stage1 <= 1'b0;
            read_half_stage2 <= 1'b0;
            ring_read_data_valid <= 1'b0;
        end else begin
            read_valid_stage1 <= ring_read_valid;
            read_valid_stage2 <= read_valid_stage1;
            ring_read_data_valid <= read_valid_stage2;
            if (ring_read_valid) begin
                read_half_stage1 <= ring_read_mb_x[0];
            end
            if (read_valid_stage1) begin
                read_half_stage2 <= read_half_stage1;
            end
        end
    end

    // crossbar
    always_ff @(posedge clk) begin
        if (read_half_stage2) begin
            ring_read_data <= {bank_data[7], bank_data[6], bank_data[5], bank_data[4]};
        end else begin
            ring_read_data <= {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};
        end
    end

    // checks
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_conflict_check
        assert property (@(posedge clk) disable iff (!rst_n)
            !(write_enable[bank] && read_enable[bank] && write_address == read_address))
            else $error("ring bank %0d read and written at word %0d in one cycle", bank, read_address);
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        group_valid |-> group_slot < 5'(WORDS_PER_LINE) && group_column < 8'd160
                        && 9'(group_slot) == group_line % 9'(WORDS_PER_LINE))
        else $error("ring group out of range");

    assert property (@(posedge clk) disable iff (!rst_n)
        group_valid && group_first |-> group_line == 9'd0 && group_column == 8'd0)
        else $error("ring first group not at line 0 column 0");

    assert property (@(posedge clk) disable iff (!rst_n)
        ring_read_valid |-> ring_read_slot < 5'(WORDS_PER_LINE) && ring_read_mb_x < 6'd40)
        else $error("ring read out of range");

endmodule
