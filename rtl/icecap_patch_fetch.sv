module icecap_patch_fetch #(
    parameter int REFINE_LANES = 80
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // tokens from the coarse engine
    input  logic         token_valid,
    output logic         token_ready,
    input  logic [5:0]   token_mb_x,
    input  logic [4:0]   token_mb_y,
    input  logic [4:0]   token_vector_x,
    input  logic [2:0]   token_vector_y,
    input  logic [1:0]   token_kind,

    // frame context
    input  logic [4:0]   frame_rows,
    input  logic [31:0]  frame_ref_base,
    input  logic [15:0]  frame_ref_stride,
    input  logic [4:0]   rows_expired,

    // reference reads
    output logic         patch_read_valid,
    input  logic         patch_read_ready,
    output logic [31:0]  patch_read_address,
    output logic [7:0]   patch_read_length,
    input  logic         patch_data_valid,
    input  logic [63:0]  read_data,
    input  logic         read_last,
    input  logic [1:0]   read_response,

    // tokens to the refinement engine
    output logic         patch_token_valid,
    input  logic         patch_token_ready,
    output logic [5:0]   patch_token_mb_x,
    output logic [4:0]   patch_token_mb_y,
    output logic [4:0]   patch_token_vector_x,
    output logic [2:0]   patch_token_vector_y,
    output logic [1:0]   patch_token_kind,

    // patch line ring
    output logic [5:0]   patch_lines_landed,
    input  logic         patch_line_release,
    input  logic [5:0]   patch_line_select,
    output logic [639:0] patch_line_data,
    output logic [3:0]   patch_line_error,

    output logic         patch_fetch_idle
);

    localparam int RING_LINES = 40;
    localparam int PATCH_LINES = 20;
    localparam int LINE_BITS = 160;
    localparam logic [1:0] KIND_SEARCH = 2'd0;
    localparam logic [1:0] KIND_SKIPPED = 2'd2;

    logic gated_clk;
    logic clock_enable;

    // prepare stage
    logic        prepare_valid;
    logic [1:0]  prepare_kind;
    logic [5:0]  prepare_mb_x;
    logic [4:0]  prepare_mb_y;
    logic [4:0]  prepare_vector_x;
    logic [2:0]  prepare_vector_y;
    logic [8:0]  prepare_multiplier;
    logic [3:0]  prepare_steps;
    logic [24:0] prepare_product;
    logic        prepare_done;

    logic signed [9:0]  token_line;
    logic signed [10:0] prepare_column;
    logic signed [10:0] prepare_line;
    logic signed [10:0] prepare_column_end;
    logic [6:0]  prepare_first_beat;
    logic [6:0]  prepare_last_beat;
    logic [2:0]  prepare_beats;
    logic signed [6:0] prepare_position;
    logic signed [10:0] prepare_read_first;
    logic signed [10:0] prepare_read_last;
    logic [4:0]  prepare_read_span;
    logic        prepare_has_reads;
    logic [5:0]  prepare_read_index;
    logic [31:0] prepare_address;
    logic        prepare_expired;
    logic        prepare_live;
    logic        prepare_take;

    // issue stage
    logic        issue_valid;
    logic signed [10:0] issue_line;
    logic [4:0]  issue_count;
    logic [31:0] issue_address;
    logic [2:0]  issue_beats;
    logic        issue_second;
    logic        issue_in_picture;
    logic [9:0]  issue_room;
    logic        issue_split;
    logic [2:0]  issue_first_beats;
    logic        issue_allocate;
    logic        issue_advance;
    logic        request_free;
    logic        request_load;
    logic [31:0] request_address;
    logic [7:0]  request_length;

    // token queue to the refinement engine
    logic [20:0] handoff_entry [4];
    logic [1:0]  handoff_head;
    logic [1:0]  handoff_tail;
    logic [2:0]  handoff_count;
    logic        handoff_push;
    logic        handoff_pop;
    logic [1:0]  handoff_kind;

    // patch line ring
    logic [LINE_BITS-1:0] ring [RING_LINES];
    logic [RING_LINES-1:0] line_landed;
    logic [RING_LINES-1:0] line_error;
    logic [5:0]  allocate_pointer;
    logic [5:0]  land_pointer;
    logic [5:0]  land_line;
    logic [5:0]  release_pointer;
    logic [5:0]  allocated_count;
    logic [5:0]  landed_count;
    logic        land;

    // read data side
    logic [19:0] read_entry [4];
    logic [1:0]  read_head;
    logic [1:0]  read_tail;
    logic [2:0]  read_count;
    logic        read_push;
    logic        read_pop;
    logic [5:0]  read_first_index;
    logic [4:0]  read_span;
    logic signed [6:0] read_position;
    logic [1:0]  read_beats_code;
    logic [4:0]  data_line;
    logic [1:0]  data_beat;
    logic [6:0]  data_index_sum;
    logic [5:0]  data_index;
    logic signed [6:0] data_position;
    logic        data_line_end;
    logic [63:0] data_rotated;
    logic [19:0] data_byte_enable;
    logic [LINE_BITS-1:0] line_staging;
    logic [LINE_BITS-1:0] line_merged;

    icecap_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    always_comb begin
        clock_enable = prepare_valid
                     | issue_valid
                     | patch_read_valid
                     | (handoff_count != 3'd0)
                     | (allocated_count != 6'd0)
                     | (read_count != 3'd0)
                     | token_valid
                     | patch_data_valid
                     | patch_line_release;
    end

    // token intake and start line multiply, a new token in the cycle the last one leaves
    assign token_ready = !prepare_valid || prepare_take;

    always_comb begin
        token_line = $signed({1'b0, token_mb_y, 4'b0000})
                   + $signed({{5{token_vector_y[2]}}, token_vector_y, 2'b00})
                   - 10'sd2;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            prepare_valid <= 1'b0;
            prepare_steps <= 4'd0;
        end else if (token_valid && token_ready) begin
            prepare_valid <= 1'b1;
            prepare_steps <= (token_kind == KIND_SEARCH) ? 4'd9 : 4'd0;
        end else begin
            if (prepare_steps != 4'd0) begin
                prepare_steps <= prepare_steps - 4'd1;
            end
            if (prepare_take) begin
                prepare_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (token_valid && token_ready) begin
            prepare_kind <= token_kind;
            prepare_mb_x <= token_mb_x;
            prepare_mb_y <= token_mb_y;
            prepare_vector_x <= token_vector_x;
            prepare_vector_y <= token_vector_y;
            prepare_multiplier <= token_line[9] ? 9'd0 : token_line[8:0];
            prepare_product <= 25'd0;
        end else if (prepare_steps != 4'd0) begin
            prepare_multiplier <= {prepare_multiplier[7:0], 1'b0};
            prepare_product <= {prepare_product[23:0], 1'b0}
                          + (prepare_multiplier[8] ? {9'd0, frame_ref_stride} : 25'd0);
        end
    end

    assign prepare_done = prepare_valid && (prepare_steps == 4'd0);

    // patch geometry
    always_comb begin
        prepare_column = $signed({1'b0, prepare_mb_x, 4'b0000})
                    + $signed({{4{prepare_vector_x[4]}}, prepare_vector_x, 2'b00})
                    - 11'sd2;
        prepare_line = $signed({2'b00, prepare_mb_y, 4'b0000})
                  + $signed({{6{prepare_vector_y[2]}}, prepare_vector_y, 2'b00})
                  - 11'sd2;
        prepare_column_end = prepare_column + 11'sd19;

        prepare_first_beat = prepare_column[10] ? 7'd0 : prepare_column[9:3];
        prepare_last_beat = (prepare_column_end > 11'sd639) ? 7'd79 : prepare_column_end[9:3];
        prepare_beats = 3'(prepare_last_beat - prepare_first_beat + 7'd1);
        prepare_position = 7'($signed({1'b0, prepare_first_beat, 3'b000}) - prepare_column);

        prepare_read_first = prepare_line[10] ? -prepare_line : 11'sd0;
        prepare_read_last = $signed({2'b00, frame_rows, 4'b0000}) - 11'sd1 - prepare_line;
        if (prepare_read_last > 11'sd19) begin
            prepare_read_last = 11'sd19;
        end
        prepare_has_reads = (prepare_read_last >= prepare_read_first);
        prepare_read_span = 5'(prepare_read_last - prepare_read_first);
        prepare_read_index = 6'(allocate_pointer + 6'(prepare_read_first));
        if (prepare_read_index >= 6'(RING_LINES)) begin
            prepare_read_index = prepare_read_index - 6'(RING_LINES);
        end

        prepare_address = frame_ref_base
                     + {7'd0, prepare_product}
                     + {22'd0, prepare_first_beat, 3'b000};

        prepare_expired = (prepare_mb_y < rows_expired);
        prepare_live = (prepare_kind == KIND_SEARCH) && !prepare_expired;
        handoff_kind = (prepare_kind == KIND_SEARCH && prepare_expired) ? KIND_SKIPPED : prepare_kind;

        prepare_take = prepare_done
                  && !issue_valid
                  && (handoff_count != 3'd4)
                  && (read_count != 3'd4);
    end

    // line allocation and requests
    always_comb begin
        issue_in_picture = !issue_line[10] && !issue_line[9] && (issue_line[8:4] < frame_rows);
        issue_room = 10'd512 - {1'b0, issue_address[11:3]};
        issue_split = ({7'd0, issue_beats} > issue_room);
        issue_first_beats = issue_split ? issue_room[2:0] : issue_beats;
        request_free = !patch_read_valid || patch_read_ready;

        issue_allocate = 1'b0;
        issue_advance = 1'b0;
        request_load = 1'b0;
        request_address = issue_address;
        request_length = {5'd0, issue_first_beats - 3'd1};

        if (issue_valid) begin
            if (issue_second) begin
                request_address = {issue_address[31:12] + 20'd1, 12'h000};
                request_length = {5'd0, issue_beats - issue_room[2:0] - 3'd1};
                if (request_free) begin
                    request_load = 1'b1;
                    issue_advance = 1'b1;
                end
            end else if (allocated_count != 6'(RING_LINES)) begin
                if (!issue_in_picture) begin
                    issue_allocate = 1'b1;
                    issue_advance = 1'b1;
                end else if (request_free) begin
                    issue_allocate = 1'b1;
                    request_load = 1'b1;
                    issue_advance = !issue_split;
                end
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_second <= 1'b0;
            issue_count <= 5'd0;
        end else if (prepare_take) begin
            issue_valid <= prepare_live;
            issue_second <= 1'b0;
            issue_count <= 5'd0;
        end else begin
            if (request_load && !issue_second && issue_split) begin
                issue_second <= 1'b1;
            end
            if (issue_advance) begin
                issue_second <= 1'b0;
                issue_count <= issue_count + 5'd1;
                if (issue_count == 5'(PATCH_LINES - 1)) begin
                    issue_valid <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (prepare_take) begin
            issue_line <= prepare_line;
            issue_address <= prepare_address;
            issue_beats <= prepare_beats;
        end else if (issue_advance) begin
            issue_line <= issue_line + 11'sd1;
            if (issue_in_picture) begin
                issue_address <= issue_address + {16'd0, frame_ref_stride};
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            patch_read_valid <= 1'b0;
        end else if (request_load) begin
            patch_read_valid <= 1'b1;
        end else if (patch_read_ready) begin
            patch_read_valid <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (request_load) begin
            patch_read_address <= request_address;
            patch_read_length <= request_length;
        end
    end

    // A patch keeps its frame's stride and rows only while that frame is in
    // force, so the next frame waits until the issue stage is empty.
    assign patch_fetch_idle = !issue_valid;

    // token queue
    assign handoff_push = prepare_take;
    assign handoff_pop = patch_token_valid && patch_token_ready;
    assign patch_token_valid = (handoff_count != 3'd0);
    assign {patch_token_mb_x, patch_token_mb_y, patch_token_vector_x, patch_token_vector_y, patch_token_kind}
        = handoff_entry[handoff_head];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            handoff_head <= 2'd0;
            handoff_tail <= 2'd0;
            handoff_count <= 3'd0;
        end else begin
            if (handoff_push) begin
                handoff_tail <= handoff_tail + 2'd1;
            end
            if (handoff_pop) begin
                handoff_head <= handoff_head + 2'd1;
            end
            handoff_count <= handoff_count + {2'd0, handoff_push} - {2'd0, handoff_pop};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (handoff_push) begin
            handoff_entry[handoff_tail] <= {prepare_mb_x, prepare_mb_y, prepare_vector_x, prepare_vector_y, handoff_kind};
        end
    end

    // ring occupancy
    // Ring pointers stay below RING_LINES. The reads below say so, to keep
    // every read inside the ring.
    assign land_line = (land_pointer < 6'(RING_LINES)) ? land_pointer : 6'd0;
    assign land = (landed_count != allocated_count) && line_landed[land_line];
    assign patch_lines_landed = landed_count;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            allocate_pointer <= 6'd0;
            land_pointer <= 6'd0;
            release_pointer <= 6'd0;
            allocated_count <= 6'd0;
            landed_count <= 6'd0;
        end else begin
            if (issue_allocate) begin
                allocate_pointer <= (allocate_pointer == 6'(RING_LINES - 1)) ? 6'd0 : allocate_pointer + 6'd1;
            end
            if (land) begin
                land_pointer <= (land_pointer == 6'(RING_LINES - 1)) ? 6'd0 : land_pointer + 6'd1;
            end
            if (patch_line_release) begin
                release_pointer <= (release_pointer == 6'(RING_LINES - 1)) ? 6'd0 : release_pointer + 6'd1;
            end
            allocated_count <= allocated_count + {5'd0, issue_allocate} - {5'd0, patch_line_release};
            landed_count <= landed_count + {5'd0, land} - {5'd0, patch_line_release};
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_landed <= '0;
            line_error <= '0;
        end else begin
            if (issue_allocate) begin
                line_landed[allocate_pointer] <= !issue_in_picture;
                line_error[allocate_pointer] <= 1'b0;
            end
            if (patch_data_valid) begin
                if (data_line_end) begin
                    line_landed[data_index] <= 1'b1;
                end
                // SLVERR and DECERR mark the beat; EXOKAY data is good and only counted
                if (read_response[1]) begin
                    line_error[data_index] <= 1'b1;
                end
            end
        end
    end

    // read line queue, one entry a patch
    assign read_push = prepare_take && prepare_live && prepare_has_reads;
    assign read_pop = patch_data_valid && data_line_end && (data_line == read_span);
    assign {read_first_index, read_span, read_position, read_beats_code} = read_entry[read_head];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_head <= 2'd0;
            read_tail <= 2'd0;
            read_count <= 3'd0;
            data_line <= 5'd0;
            data_beat <= 2'd0;
        end else begin
            if (read_push) begin
                read_tail <= read_tail + 2'd1;
            end
            if (read_pop) begin
                read_head <= read_head + 2'd1;
            end
            read_count <= read_count + {2'd0, read_push} - {2'd0, read_pop};
            if (patch_data_valid) begin
                data_beat <= data_line_end ? 2'd0 : data_beat + 2'd1;
                if (data_line_end) begin
                    data_line <= read_pop ? 5'd0 : data_line + 5'd1;
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (read_push) begin
            read_entry[read_tail] <= {prepare_read_index, prepare_read_span, prepare_position, 2'(prepare_beats - 3'd1)};
        end
    end

    // beat placement, byte n of a line is patch column n
    always_comb begin
        data_index_sum = {1'b0, read_first_index} + {2'b00, data_line};
        data_index = (data_index_sum >= 7'(RING_LINES)) ? 6'(data_index_sum - 7'(RING_LINES)) : data_index_sum[5:0];
        data_position = read_position + $signed({2'b00, data_beat, 3'b000});
        data_line_end = (data_beat == read_beats_code);
        data_rotated = 64'({read_data, read_data} >> (7'd64 - {1'b0, data_position[2:0], 3'b000}));
        for (int n = 0; n < PATCH_LINES; n++) begin
            data_byte_enable[n] = ($signed(7'(n)) >= data_position) && ($signed(7'(n)) <= data_position + 7'sd7);
        end
    end

    // a line is assembled in the staging register and enters the ring with its last beat
    always_comb begin
        for (int n = 0; n < PATCH_LINES; n++) begin
            line_merged[8*n +: 8] = data_byte_enable[n] ? data_rotated[8*(n % 8) +: 8] : line_staging[8*n +: 8];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (patch_data_valid && !data_line_end) begin
            line_staging <= line_merged;
        end
    end

    // each ring line has its own clock gate in place of an enable on every bit
    generate
        for (genvar line = 0; line < RING_LINES; line++) begin : g_ring_line
            logic                 line_clk;
            logic                 line_write;
            logic [LINE_BITS-1:0] line_data;

            assign line_write = patch_data_valid && data_line_end && (data_index == 6'(line));

            icecap_clock_gate u_line_gate (
                .clk       (clk),
                .enable    (line_write),
                .test_mode (test_mode),
                .gated_clk (line_clk)
            );

            always_ff @(posedge line_clk) begin
                line_data <= line_merged;
            end

            assign ring[line] = line_data;
        end
    endgenerate

    // ring read port
    generate
        if (REFINE_LANES == 64) begin : g_four_lines
            logic [LINE_BITS-1:0] bank_line [4];
            logic [3:0]           bank_error;
            logic [3:0]           bank_entry [4];

            // line n sits in bank n mod 4, so four consecutive lines come one from each bank
            always_comb begin
                for (int bank = 0; bank < 4; bank++) begin
                    bank_entry[bank] = patch_line_select[5:2] + ((2'(bank) < patch_line_select[1:0]) ? 4'd1 : 4'd0);
                    bank_line[bank] = ring[{bank_entry[bank], 2'(bank)}];
                    bank_error[bank] = line_error[{bank_entry[bank], 2'(bank)}];
                end
                for (int position = 0; position < 4; position++) begin
                    patch_line_data[LINE_BITS*position +: LINE_BITS] = bank_line[2'(patch_line_select[1:0] + 2'(position))];
                    patch_line_error[position] = bank_error[2'(patch_line_select[1:0] + 2'(position))];
                end
            end
        end else begin : g_one_line
            logic [5:0] select_line;

            assign select_line = (patch_line_select < 6'(RING_LINES)) ? patch_line_select : 6'd0;

            always_comb begin
                patch_line_data = '0;
                patch_line_data[LINE_BITS-1:0] = ring[select_line];
                patch_line_error = {3'b000, line_error[select_line]};
            end
        end
    endgenerate

    // invariants
    assert property (@(posedge clk) disable iff (!rst_n) !patch_line_release || landed_count != 6'd0);
    assert property (@(posedge clk) disable iff (!rst_n) !patch_data_valid || read_count != 3'd0);
    assert property (@(posedge clk) disable iff (!rst_n) !(patch_data_valid && data_line_end) || read_last);
    assert property (@(posedge clk) disable iff (!rst_n) allocated_count <= 6'(RING_LINES));

endmodule
