module icecap_reference_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // frame context
    input  logic        frame_begin,
    input  logic        frame_enabled,
    input  logic        frame_has_reference,
    input  logic        frame_current,
    input  logic [4:0]  frame_rows,
    input  logic [4:0]  rows_expired,
    input  logic [31:0] frame_dec_read_base,

    // coarse engine
    input  logic [4:0]  rows_searched,
    output logic [4:0]  reference_rows_loaded,
    input  logic        reference_read_valid,
    input  logic [8:0]  reference_read_address,
    output logic [31:0] reference_read_data,

    // read user of the axi master
    output logic        dec_read_valid,
    input  logic        dec_read_ready,
    output logic [31:0] dec_read_address,
    output logic [7:0]  dec_read_length,
    input  logic        dec_data_valid,
    output logic        dec_data_ready,
    input  logic [63:0] read_data,
    input  logic        read_last,

    output logic        reference_reader_idle
);

    localparam int MAXIMUM_OUTSTANDING = 8;

    typedef enum logic [1:0] {
        HOLD_EMPTY,
        HOLD_LOW,
        HOLD_HIGH
    } hold_state_t;

    logic        gated_clk;
    logic        clock_enable;

    logic        active;
    logic [6:0]  issue_row;
    logic [4:0]  issue_macroblock_row;
    logic [5:0]  rows_allowed;
    logic        row_wanted;
    logic        row_unneeded;
    logic        issue;
    logic        skip;
    logic [3:0]  outstanding;
    logic        last_handshake;

    hold_state_t hold_state;
    logic [63:0] hold_data;
    logic        beat_handshake;
    logic        word_write;
    logic [3:0]  land_slot;
    logic [3:0]  land_slot_skipped;
    logic [5:0]  land_word;
    logic [1:0]  land_row_phase;
    logic [8:0]  write_address;

    // clock gate
    assign clock_enable = frame_begin | dec_data_valid | (outstanding != 4'd0)
                        | (hold_state != HOLD_EMPTY) | row_wanted;

    icecap_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    assign reference_reader_idle = (outstanding == 4'd0) && (hold_state == HOLD_EMPTY) && !row_wanted;

    // row selection
    // Macroblock row r is loaded once the search of row r - 2 has produced its
    // last beat, so these reads never compete with the patch reads of a row.
    // Rows stop at the end of the frame. A macroblock row that no unexpired
    // coarse row needs is counted as loaded without a read.
    assign issue_macroblock_row = issue_row[6:2];
    assign rows_allowed = {1'b0, rows_searched} + 6'd2;
    assign row_wanted = active && frame_current && (rows_expired < frame_rows)
                     && (issue_macroblock_row < frame_rows)
                     && ({1'b0, issue_macroblock_row} < rows_allowed);
    assign row_unneeded = (issue_row[1:0] == 2'd0)
                       && (({1'b0, issue_macroblock_row} + 6'd1) < {1'b0, rows_expired});
    assign issue = row_wanted && !row_unneeded && !dec_read_valid && !frame_begin
                && (outstanding < 4'(MAXIMUM_OUTSTANDING));
    assign skip = row_wanted && row_unneeded && !dec_read_valid && !frame_begin
               && (outstanding == 4'd0) && (hold_state == HOLD_EMPTY);
    assign last_handshake = beat_handshake && read_last;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            issue_row <= 7'd0;
            dec_read_valid <= 1'b0;
            dec_read_address <= 32'd0;
            outstanding <= 4'd0;
        end else begin
            if (frame_begin) begin
                active <= frame_enabled && frame_has_reference;
                issue_row <= 7'd0;
            end else if (issue) begin
                issue_row <= issue_row + 7'd1;
            end else if (skip) begin
                issue_row <= issue_row + 7'd4;
            end

            if (issue) begin
                dec_read_valid <= 1'b1;
                dec_read_address <= frame_dec_read_base + {17'd0, issue_row, 8'd0};
            end else if (dec_read_ready) begin
                dec_read_valid <= 1'b0;
            end

            outstanding <= outstanding + {3'b0, issue} - {3'b0, last_handshake};
        end
    end

    assign dec_read_length = 8'd19;

    // holding register, two macro writes a beat
    assign dec_data_ready = (hold_state != HOLD_LOW);
    assign beat_handshake = dec_data_valid && dec_data_ready;
    assign word_write = (hold_state != HOLD_EMPTY);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_state <= HOLD_EMPTY;
        end else begin
            case (hold_state)
                HOLD_EMPTY: hold_state <= beat_handshake ? HOLD_LOW : HOLD_EMPTY;
                HOLD_LOW:   hold_state <= HOLD_HIGH;
                default:    hold_state <= beat_handshake ? HOLD_LOW : HOLD_EMPTY;
            endcase
        end
    end

    always_ff @(posedge gated_clk) begin
        if (beat_handshake) begin
            hold_data <= read_data;
        end
    end

    // landing position
    assign land_slot_skipped = (land_slot >= 4'd8) ? land_slot - 4'd8 : land_slot + 4'd4;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            land_slot <= 4'd0;
            land_word <= 6'd0;
            land_row_phase <= 2'd0;
            reference_rows_loaded <= 5'd0;
        end else if (frame_begin) begin
            land_slot <= 4'd0;
            land_word <= 6'd0;
            land_row_phase <= 2'd0;
            reference_rows_loaded <= 5'd0;
        end else if (skip) begin
            land_slot <= land_slot_skipped;
            reference_rows_loaded <= reference_rows_loaded + 5'd1;
        end else if (word_write) begin
            if (land_word == 6'd39) begin
                land_word <= 6'd0;
                land_slot <= (land_slot == 4'd11) ? 4'd0 : land_slot + 4'd1;
                land_row_phase <= land_row_phase + 2'd1;
                if (land_row_phase == 2'd3) begin
                    reference_rows_loaded <= reference_rows_loaded + 5'd1;
                end
            end else begin
                land_word <= land_word + 6'd1;
            end
        end
    end

    assign write_address = {land_slot, 5'b0} + {2'b0, land_slot, 3'b0} + {3'b0, land_word};

    icecap_sram u_memory (
        .clk           (clk),
        .write_enable  (word_write),
        .write_mask    (4'b1111),
        .write_address (write_address),
        .write_data    ((hold_state == HOLD_LOW) ? hold_data[31:0] : hold_data[63:32]),
        .read_enable   (reference_read_valid),
        .read_address  (reference_read_address),
        .read_data     (reference_read_data)
    );

    // invariants
    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !frame_begin || ((outstanding == 4'd0) && (hold_state == HOLD_EMPTY)));

    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !last_handshake || (outstanding != 4'd0));

    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !last_handshake || (land_word == ((hold_state == HOLD_HIGH) ? 6'd37 : 6'd38)));

endmodule
