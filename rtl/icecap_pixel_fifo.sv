module icecap_pixel_fifo (
    input  logic       pix_clk,
    input  logic       pix_rst_n,
    input  logic       clk,
    input  logic       rst_n,

    input  logic [7:0] pix_tdata,
    input  logic       pix_tvalid,
    output logic       pix_tready,
    input  logic       pix_tuser,
    input  logic       pix_tlast,

    output logic       sample_valid,
    output logic [7:0] sample_luma,
    output logic       sample_first,
    output logic       sample_last,
    output logic       pixel_reset
);

    logic [9:0] entries [16];

    // pixel side
    logic       core_ready_pix;
    logic       pix_clear;
    logic       ready;
    logic       write;
    logic [4:0] write_binary;
    logic [4:0] write_binary_next;
    logic [4:0] write_gray;

    // core side
    logic       pix_ready_core;
    logic       core_clear;
    logic [4:0] write_gray_core;
    logic [4:0] read_binary;
    logic [4:0] read_binary_next;
    logic [4:0] read_gray;
    logic       empty;
    logic       read;

    // core reset as data into the pixel domain
    icecap_sync #(
        .STAGES (2)
    ) u_core_reset_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (rst_n),
        .q     (core_ready_pix)
    );

    assign pix_clear = ~core_ready_pix;

    // ready rises one cycle after both clears are left, falls as soon as the clear is seen
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= core_ready_pix;
        end
    end

    assign pix_tready = ready & core_ready_pix;

    assign write = pix_tvalid & pix_tready;
    assign write_binary_next = write_binary + 5'd1;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
        end else if (pix_clear) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // storage
    always_ff @(posedge pix_clk) begin
        if (write) begin
            entries[write_binary[3:0]] <= {pix_tlast, pix_tuser, pix_tdata};
        end
    end

    // pixel reset as data into the core domain
    icecap_sync #(
        .STAGES (2)
    ) u_pix_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pix_rst_n),
        .q     (pix_ready_core)
    );

    assign core_clear = ~pix_ready_core;
    assign pixel_reset = core_clear;

    // write pointer into the core domain
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_pointer_sync
        icecap_sync #(
            .STAGES (3)
        ) u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_gray_core[bit_index])
        );
    end

    assign empty = (write_gray_core == read_gray);
    assign read = ~empty & ~core_clear;
    assign read_binary_next = read_binary + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (core_clear) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (read) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= read;
        end
    end

    // entry words are stable once the synchronized pointer shows them
    always_ff @(posedge clk) begin
        if (read) begin
            {sample_last, sample_first, sample_luma} <= entries[read_binary[3:0]];
        end
    end

    // the core reads faster than the pixel side writes
    assert property (@(posedge clk) disable iff (!rst_n)
        (write_gray_core ^ read_gray) != 5'b11000);

endmodule
