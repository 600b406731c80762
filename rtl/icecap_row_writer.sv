module icecap_row_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // frame context
    input  logic [4:0]  frame_rows,
    input  logic [31:0] frame_dec_write_base,

    // finished decimated rows
    input  logic        row_done,
    input  logic [6:0]  row_done_index,
    input  logic        row_done_kept,
    input  logic        row_done_current,
    output logic [7:0]  slot_held,

    // decimated current reads
    output logic        row_read_valid,
    input  logic        row_read_ready,
    output logic [8:0]  row_read_address,
    input  logic [31:0] decimated_read_data,

    // write user of the axi master
    output logic        dec_write_valid,
    input  logic        dec_write_ready,
    output logic [31:0] dec_write_address,
    output logic [7:0]  dec_write_length,
    output logic        dec_wdata_valid,
    input  logic        dec_wdata_ready,
    output logic [63:0] dec_wdata,
    output logic        dec_wdata_last,
    input  logic        dec_write_done,

    output logic        row_writer_idle
);

    localparam int MAXIMUM_OUTSTANDING = 4;
    localparam int MAXIMUM_WAITING = 7;

    logic        gated_clk;
    logic        clock_enable;

    logic        row_offered;
    logic        row_accept;
    logic        rows_lost;
    logic        burst_holding;
    logic [3:0]  waiting_count;
    logic        burst_start;
    logic [2:0]  pending_count;
    logic [6:0]  pending_row;

    logic        burst_active;
    logic        address_accepted;
    logic [2:0]  burst_slot;
    logic [5:0]  words_requested;
    logic [4:0]  beats_sent;
    logic [2:0]  outstanding;

    logic        read_handshake;
    logic [1:0]  read_stage;
    logic [2:0]  words_in_flight;

    logic [31:0] buffer_words [4];
    logic [1:0]  buffer_write_pointer;
    logic        buffer_read_pair;
    logic [2:0]  buffer_count;
    logic        beat_handshake;
    logic        write_handshake;

    // clock gate
    assign clock_enable = row_done | !row_writer_idle;

    icecap_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    assign row_writer_idle = (pending_count == 3'd0) && !burst_active && (outstanding == 3'd0);

    // waiting rows and their memory slots
    // The burst's row keeps its slot until its last word is read.
    assign burst_holding = burst_active && (words_requested != 6'd40);
    assign waiting_count = {1'b0, pending_count} + {3'b0, burst_holding};

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            slot_held[slot] = (3'(3'(slot) - pending_row[2:0]) < pending_count)
                           || (burst_holding && (burst_slot == 3'(slot)));
        end
    end

    // pending rows, written in order
    // Once a row of a frame is not written, no later row of that frame is.
    assign row_offered = row_done && row_done_current && (row_done_index < {frame_rows, 2'b00});
    assign row_accept = row_offered && row_done_kept
                     && (waiting_count < 4'(MAXIMUM_WAITING))
                     && (!rows_lost || (row_done_index == 7'd0));
    assign burst_start = !burst_active && (pending_count != 3'd0)
                      && (outstanding < 3'(MAXIMUM_OUTSTANDING));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= 3'd0;
            pending_row <= 7'd0;
            rows_lost <= 1'b0;
        end else begin
            pending_count <= pending_count + {2'b0, row_accept} - {2'b0, burst_start};

            if (row_offered) begin
                rows_lost <= !row_accept;
            end

            if (row_accept && (pending_count == 3'd0)) begin
                pending_row <= row_done_index;
            end else if (burst_start) begin
                pending_row <= pending_row + 7'd1;
            end
        end
    end

    // burst control
    assign write_handshake = dec_write_valid && dec_write_ready;
    assign beat_handshake = dec_wdata_valid && dec_wdata_ready;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_active <= 1'b0;
            address_accepted <= 1'b0;
            burst_slot <= 3'd0;
            dec_write_valid <= 1'b0;
            dec_write_address <= 32'd0;
            beats_sent <= 5'd0;
            outstanding <= 3'd0;
        end else begin
            if (burst_start) begin
                burst_active <= 1'b1;
                address_accepted <= 1'b0;
                burst_slot <= pending_row[2:0];
                dec_write_valid <= 1'b1;
                dec_write_address <= frame_dec_write_base + {17'd0, pending_row, 8'd0};
                beats_sent <= 5'd0;
            end else begin
                if (write_handshake) begin
                    dec_write_valid <= 1'b0;
                    address_accepted <= 1'b1;
                end
                if (beat_handshake) begin
                    beats_sent <= beats_sent + 5'd1;
                    if (dec_wdata_last) begin
                        burst_active <= 1'b0;
                    end
                end
            end

            outstanding <= outstanding + {2'b0, write_handshake} - {2'b0, dec_write_done};
        end
    end

    assign dec_write_length = 8'd19;

    // word reads, two words a beat
    assign words_in_flight = {2'b0, read_stage[0]} + {2'b0, read_stage[1]};
    assign row_read_valid = burst_active && (words_requested != 6'd40)
                         && ((buffer_count + words_in_flight) < 3'd4);
    assign row_read_address = {1'b0, burst_slot, 5'b0} + {3'b0, burst_slot, 3'b0}
                            + {3'b0, words_requested};
    assign read_handshake = row_read_valid && row_read_ready;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            words_requested <= 6'd0;
            read_stage <= 2'b0;
        end else begin
            if (burst_start) begin
                words_requested <= 6'd0;
            end else if (read_handshake) begin
                words_requested <= words_requested + 6'd1;
            end
            read_stage <= {read_stage[0], read_handshake};
        end
    end

    // word buffer
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write_pointer <= 2'd0;
            buffer_read_pair <= 1'b0;
            buffer_count <= 3'd0;
        end else begin
            if (read_stage[1]) begin
                buffer_write_pointer <= buffer_write_pointer + 2'd1;
            end
            if (beat_handshake) begin
                buffer_read_pair <= !buffer_read_pair;
            end
            buffer_count <= buffer_count + {2'b0, read_stage[1]} - {1'b0, beat_handshake, 1'b0};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (read_stage[1]) begin
            buffer_words[buffer_write_pointer] <= decimated_read_data;
        end
    end

    assign dec_wdata_valid = address_accepted && (buffer_count >= 3'd2);
    assign dec_wdata = buffer_read_pair ? {buffer_words[3], buffer_words[2]}
                                        : {buffer_words[1], buffer_words[0]};
    assign dec_wdata_last = (beats_sent == 5'd19);

    // invariants
    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !dec_write_done || (outstanding != 3'd0));

    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !row_accept || (pending_count == 3'd0) || (row_done_index == pending_row + 7'(pending_count)));

    assert property (@(posedge gated_clk) disable iff (!rst_n)
        waiting_count <= 4'(MAXIMUM_WAITING));

endmodule
