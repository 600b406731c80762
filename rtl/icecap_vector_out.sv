module icecap_vector_out (
    input  logic        clk,
    input  logic        rst_n,

    // beats from the refinement
    input  logic        beat_valid,
    output logic        beat_ready,
    input  logic [31:0] beat_data,
    input  logic [5:0]  beat_mb_x,
    input  logic [4:0]  beat_mb_y,

    input  logic        frame_begin,
    input  logic [4:0]  frame_rows,

    // vector stream
    output logic [31:0] mv_tdata,
    output logic        mv_tvalid,
    input  logic        mv_tready,
    output logic        mv_tuser,
    output logic        mv_tlast,

    // events
    output logic        frame_done,
    output logic        beat_skipped,
    output logic [4:0]  rows_searched
);

    localparam logic [5:0] LAST_COLUMN = 6'd39;

    logic [31:0] entries [8];
    logic [1:0]  entry_flags [8];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic        push;
    logic        pop;
    logic        last_macroblock;

    assign beat_ready = ~count[3];
    assign push = beat_valid & beat_ready;
    assign pop = mv_tvalid & mv_tready;
    assign last_macroblock = (beat_mb_x == LAST_COLUMN) & (beat_mb_y == frame_rows - 5'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end

            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end

            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= beat_data;
        end
    end

    // start of frame and end of row, known from reset on like the valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < 8; entry++) begin
                entry_flags[entry] <= 2'b00;
            end
        end else if (push) begin
            entry_flags[write_pointer] <= {(beat_mb_x == 6'd0) & (beat_mb_y == 5'd0), beat_mb_x == LAST_COLUMN};
        end
    end

    assign mv_tvalid = count != 4'd0;
    assign mv_tdata = entries[read_pointer];
    assign {mv_tuser, mv_tlast} = entry_flags[read_pointer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_done <= 1'b0;
            beat_skipped <= 1'b0;
        end else begin
            frame_done <= push & last_macroblock;
            beat_skipped <= push & beat_data[30];
        end
    end

    // rows whose last beat is queued, so their reference reads are over
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_searched <= 5'd0;
        end else if (frame_begin) begin
            rows_searched <= 5'd0;
        end else if (push && (beat_mb_x == LAST_COLUMN)) begin
            rows_searched <= rows_searched + 5'd1;
        end
    end

endmodule
