module icecap_decimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // pixel groups
    input  logic        group_valid,
    input  logic        group_first,
    input  logic [8:0]  group_line,
    input  logic [7:0]  group_column,
    input  logic [31:0] group_data,
    input  logic        group_current,

    // frame context
    input  logic        frame_begin,

    // progress of the newest frame
    output logic [10:0] macroblocks_ready,
    output logic        row_done,
    output logic [6:0]  row_done_index,
    output logic        row_done_kept,
    output logic        row_done_current,
    output logic        row_finishing,

    // slots of rows that wait for the write channel
    input  logic [7:0]  slot_held,

    // block reads, always granted
    input  logic        block_read_valid,
    input  logic [8:0]  block_read_address,

    // row reads
    input  logic        row_read_valid,
    output logic        row_read_ready,
    input  logic [8:0]  row_read_address,

    output logic [31:0] decimated_read_data
);

    logic        gated_clk;
    logic        clock_enable;
    logic        ring_clk;

    logic        input_valid;
    logic [8:0]  input_line;
    logic [7:0]  input_column;
    logic [31:0] input_data;
    logic        input_closing;

    logic        sum_valid;
    logic [8:0]  sum_line;
    logic [7:0]  sum_column;
    logic [9:0]  horizontal_sum;
    logic        sum_closing;

    logic        accumulate_valid;
    logic [8:0]  accumulate_line;
    logic [7:0]  accumulate_column;
    logic [11:3] block_sum;
    logic        accumulate_closing;
    logic [11:0] column_sums [160];
    logic [11:0] column_sum_next;
    logic [7:0]  rounded_sum;

    logic        write_valid;
    logic [8:2]  write_line;
    logic [7:0]  write_column;
    logic [3:0]  write_mask;
    logic [8:0]  write_address;
    logic [7:0]  write_pixel;
    logic        write_closing;
    logic        write_kept;
    logic        row_missed;
    logic        group_closing;

    logic [8:0]  memory_read_address;

    // clock gate
    assign clock_enable = group_valid | frame_begin | input_valid | sum_valid | accumulate_valid
                        | write_valid | row_done;

    icecap_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // The ring moves only on a group, so it has a gate of its own. The gate
    // hangs off the core clock with both enables, since a gate driven by another
    // gate's output leaves the order of the two latches to the simulator.
    icecap_clock_gate u_ring_clock_gate (
        .clk       (clk),
        .enable    (clock_enable & sum_valid),
        .test_mode (test_mode),
        .gated_clk (ring_clk)
    );

    // group capture
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= group_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (group_valid) begin
            input_line <= group_line;
            input_column <= group_column;
            input_data <= group_data;
            input_closing <= group_closing;
        end
    end

    // horizontal sum of four pixels
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= input_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (input_valid) begin
            sum_line <= input_line;
            sum_column <= input_column;
            horizontal_sum <= ({2'b0, input_data[7:0]} + {2'b0, input_data[15:8]})
                            + ({2'b0, input_data[23:16]} + {2'b0, input_data[31:24]});
            sum_closing <= input_closing;
        end
    end

    // column sums
    // Groups of a line arrive in column order, so the sums form a ring that
    // turns once a line and presents column c at its head when group c arrives.
    // The first line of each block row ignores the head, which realigns the
    // ring after a frame is cut short.
    assign column_sum_next = (sum_line[1:0] == 2'd0) ? {2'b0, horizontal_sum}
                                                     : column_sums[0] + {2'b0, horizontal_sum};

    always_ff @(posedge ring_clk) begin
        for (int index = 0; index < 159; index++) begin
            column_sums[index] <= column_sums[index + 1];
        end
        column_sums[159] <= column_sum_next;
    end

    always_ff @(posedge gated_clk) begin
        if (sum_valid) begin
            block_sum <= column_sum_next[11:3];
            accumulate_line <= sum_line;
            accumulate_column <= sum_column;
            accumulate_closing <= sum_closing;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate_valid <= 1'b0;
        end else begin
            accumulate_valid <= sum_valid;
        end
    end

    // rounded mean, written on the last line of a block row
    assign rounded_sum = block_sum[11:4] + {7'b0, block_sum[3]};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= accumulate_valid && (accumulate_line[1:0] == 2'd3);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (accumulate_valid) begin
            write_line <= accumulate_line[8:2];
            write_column <= accumulate_column;
            write_pixel <= rounded_sum;
            write_mask <= 4'b0001 << accumulate_column[1:0];
            write_address <= ({6'b0, accumulate_line[4:2]} << 5) + ({6'b0, accumulate_line[4:2]} << 3)
                           + {3'b0, accumulate_column[7:2]};
            write_closing <= accumulate_closing;
        end
    end

    // progress
    // A macroblock is ready once the word of its last decimated row is
    // written. The count also clears at frame_begin, in case the accepted
    // frame begins before its first group arrives.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            macroblocks_ready <= 11'd0;
        end else if (frame_begin || (group_valid && group_first)) begin
            macroblocks_ready <= 11'd0;
        end else if (write_valid && (write_line[3:2] == 2'd3) && (write_column[1:0] == 2'd3)) begin
            macroblocks_ready <= ({6'b0, write_line[8:4]} << 5) + ({6'b0, write_line[8:4]} << 3)
                               + {5'b0, write_column[7:2]} + 11'd1;
        end
    end

    // A row that waits for the write channel keeps its slot. A row that finishes
    // there is not stored, and is not kept for writing either.
    assign write_kept = !slot_held[write_line[4:2]];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_done <= 1'b0;
            row_done_index <= 7'd0;
            row_done_kept <= 1'b0;
            row_done_current <= 1'b0;
            row_missed <= 1'b0;
        end else begin
            row_done <= write_valid && (write_column == 8'd159);
            if (write_valid) begin
                row_missed <= ((write_column != 8'd0) && row_missed) || !write_kept;
            end
            if (write_valid && (write_column == 8'd159)) begin
                row_done_index <= write_line[8:2];
                row_done_kept <= !row_missed && write_kept;
                row_done_current <= write_closing;
            end
        end
    end

    // rows of the frame in force, from their last group to row_done
    // A row whose last group arrived before the next start of frame belongs to
    // the earlier frame, and acceptance waits for it, so the frame context
    // stays in force until the row is written.
    assign group_closing = group_current && (group_column == 8'd159) && (group_line[1:0] == 2'd3);
    assign row_finishing = (group_valid && group_closing) || (input_valid && input_closing)
                        || (sum_valid && sum_closing) || (accumulate_valid && accumulate_closing)
                        || (write_valid && write_closing) || (row_done && row_done_current);

    // read port, blocks first
    assign row_read_ready = !block_read_valid;
    assign memory_read_address = block_read_valid ? block_read_address : row_read_address;

    icecap_sram u_memory (
        .clk           (clk),
        .write_enable  (write_valid && write_kept),
        .write_mask    (write_mask),
        .write_address (write_address),
        .write_data    ({4{write_pixel}}),
        .read_enable   (block_read_valid || row_read_valid),
        .read_address  (memory_read_address),
        .read_data     (decimated_read_data)
    );

endmodule
