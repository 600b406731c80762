module icecap_refine #(
    parameter int REFINE_LANES = 80
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // frame context
    input  logic [4:0]   frame_rows,
    input  logic [4:0]   rows_expired,

    // tokens from the patch fetcher
    input  logic         patch_token_valid,
    output logic         patch_token_ready,
    input  logic [5:0]   patch_token_mb_x,
    input  logic [4:0]   patch_token_mb_y,
    input  logic [4:0]   patch_token_vector_x,
    input  logic [2:0]   patch_token_vector_y,
    input  logic [1:0]   patch_token_kind,

    // patch line ring
    input  logic [5:0]   patch_lines_landed,
    output logic         patch_line_release,
    output logic [5:0]   patch_line_select,
    input  logic [639:0] patch_line_data,
    input  logic [3:0]   patch_line_error,

    // current lines
    output logic         ring_read_valid,
    output logic [4:0]   ring_read_slot,
    output logic [5:0]   ring_read_mb_x,
    input  logic         ring_read_data_valid,
    input  logic [127:0] ring_read_data,

    // vector beats
    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [31:0]  beat_data,
    output logic [5:0]   beat_mb_x,
    output logic [4:0]   beat_mb_y
);

    // 80 lanes score one current line against five offsets, 64 lanes one offset over four lines
    localparam bit WIDE = (REFINE_LANES == 80);
    localparam int UNITS = WIDE ? 16 : 4;
    localparam int UNIT_LINES = WIDE ? 1 : 4;
    localparam int CANDIDATES = WIDE ? 5 : 1;
    localparam int ACC_ROWS = 25 / CANDIDATES;
    localparam int LANES = 16 * UNIT_LINES * CANDIDATES;
    localparam int PARTIAL_INPUTS = WIDE ? 4 : 8;
    localparam int PARTIALS = LANES / PARTIAL_INPUTS;
    localparam int PARTIALS_PER_SUM = PARTIALS / CANDIDATES;
    localparam int PATCH_BITS = WIDE ? 160 : 512;
    localparam int SLOTS = 4;
    localparam int RING_LINES = 40;
    localparam logic [1:0] KIND_SEARCH = 2'd0;
    localparam logic [1:0] KIND_NO_REFERENCE = 2'd1;
    localparam logic [31:0] BEAT_NO_REFERENCE = 32'h2000_0000;
    localparam logic [31:0] BEAT_SKIPPED = 32'h4000_0000;
    localparam logic [31:0] BEAT_READ_ERROR = 32'h8000_0000;

    logic gated_clk;
    logic clock_enable;
    logic busy;

    // result slots in token order
    logic [31:0] slot_data [SLOTS];
    logic [5:0]  slot_mb_x [SLOTS];
    logic [4:0]  slot_mb_y [SLOTS];
    logic [SLOTS-1:0] slot_done;
    logic [SLOTS-1:0] slot_late;
    logic [1:0]  slot_head;
    logic [1:0]  slot_tail;
    logic [2:0]  slot_count;
    logic        slot_pop;

    // token intake
    logic        token_accept;
    logic        token_search;
    logic        token_drain;
    logic signed [11:0] token_column;
    logic signed [9:0]  token_line;
    logic signed [11:0] token_column_offset;
    logic signed [9:0]  token_line_offset;
    logic [4:0]  token_valid_r;
    logic [4:0]  token_valid_s;
    logic [4:0]  token_first_slot;
    logic [31:0] token_beat;

    // loader token
    logic        load_valid;
    logic        load_drain;
    logic        load_taken;
    logic        load_done;
    logic        load_free;
    logic [5:0]  load_mb_x;
    logic [4:0]  load_vector_x;
    logic [2:0]  load_vector_y;
    logic [4:0]  load_valid_r;
    logic [4:0]  load_valid_s;
    logic [1:0]  load_slot_index;
    logic [3:0]  load_unit;
    logic [4:0]  load_ring_slot;

    // current line buffer for the next unit
    logic [1:0]  next_state;
    logic [1:0]  next_requests;
    logic [1:0]  next_arrivals;
    logic [128*UNIT_LINES-1:0] next_lines;
    logic        load_begin;
    logic        load_request;
    logic        load_expired;
    logic [3:0]  skipped_reads;
    logic        line_arrival;
    localparam logic [1:0] NEXT_EMPTY = 2'd0;
    localparam logic [1:0] NEXT_LOADING = 2'd1;
    localparam logic [1:0] NEXT_FULL = 2'd2;

    // scorer
    logic        score_active;
    logic        score_base;
    logic [3:0]  score_unit;
    logic [2:0]  score_row;
    logic [2:0]  score_column;
    logic [4:0]  score_vector_x;
    logic [2:0]  score_vector_y;
    logic [4:0]  score_valid_r;
    logic [4:0]  score_valid_s;
    logic [1:0]  score_slot_index;
    logic        score_error;
    logic        score_start;
    logic        score_issue;
    logic        drain_take;
    logic        unit_start;
    logic        unit_first;
    logic        unit_last;
    logic        step_last;
    logic [4:0]  select_line;
    logic [4:0]  top_line;
    logic [5:0]  top_index;
    logic [6:0]  top_distance;
    logic        top_landed;
    logic [2:0]  release_add;
    logic        step_error;
    logic [4:0]  step_candidate;

    // release credits
    logic [5:0]  release_credit;
    logic [5:0]  release_pointer;

    // pipeline
    logic [128*UNIT_LINES-1:0] current_active;
    logic [PATCH_BITS-1:0]     patch_operand;
    logic                      operand_valid;
    logic                      operand_first;
    logic                      operand_last;
    logic [4:0]                operand_candidate;
    logic [7:0]                difference_value [LANES];
    logic [LANES-1:0]          difference_sign;
    logic [7:0]                difference_next_value [LANES];
    logic [LANES-1:0]          difference_next_sign;
    logic                      difference_valid;
    logic                      difference_first;
    logic                      difference_last;
    logic [4:0]                difference_candidate;
    logic [10:0]               partial_sum [PARTIALS];
    logic                      partial_valid;
    logic                      partial_first;
    logic                      partial_last;
    logic [4:0]                partial_candidate;
    logic [13:0]               candidate_sum [CANDIDATES];
    logic                      sum_valid;
    logic                      sum_first;
    logic                      sum_last;
    logic [4:0]                sum_candidate;
    logic [15:0]               accumulator [ACC_ROWS][CANDIDATES];
    logic [15:0]               accumulated [CANDIDATES];
    logic [15:0]               final_sad [25];
    logic                      scan_trigger;

    // finished macroblock
    logic [4:0]  finish_vector_x;
    logic [2:0]  finish_vector_y;
    logic [4:0]  finish_valid_r;
    logic [4:0]  finish_valid_s;
    logic [1:0]  finish_slot_index;
    logic        finish_error;

    // best candidate scan
    logic        scan_active;
    logic        scan_done;
    logic [2:0]  scan_row;
    logic [2:0]  scan_column;
    logic [2:0]  scan_row_index;
    logic [2:0]  scan_column_index;
    logic [4:0]  scan_index;
    logic [15:0] scan_sad;
    logic        scan_better;
    logic [15:0] best_sad;
    logic [2:0]  best_row;
    logic [2:0]  best_column;
    logic [6:0]  result_vector_x;
    logic [5:0]  result_vector_y;
    logic [31:0] result_beat;

    icecap_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    always_comb begin
        busy = (load_valid && !load_free)
             | score_active
             | (next_state != NEXT_EMPTY)
             | ring_read_valid
             | (skipped_reads != 4'd0)
             | operand_valid
             | difference_valid
             | partial_valid
             | sum_valid
             | scan_active
             | scan_done
             | (slot_count != 3'd0)
             | (release_credit != 6'd0);
        clock_enable = busy | patch_token_valid;
    end

    // token intake
    always_comb begin
        token_column = $signed({2'b00, patch_token_mb_x, 4'b0000})
                     + $signed({{5{patch_token_vector_x[4]}}, patch_token_vector_x, 2'b00});
        token_line = $signed({1'b0, patch_token_mb_y, 4'b0000})
                   + $signed({{5{patch_token_vector_y[2]}}, patch_token_vector_y, 2'b00});
        for (int offset = 0; offset < 5; offset++) begin
            token_column_offset = token_column + 12'(offset) - 12'sd2;
            token_line_offset = token_line + 10'(offset) - 10'sd2;
            token_valid_r[offset] = (token_column_offset >= 12'sd0) && (token_column_offset <= 12'sd624);
            token_valid_s[offset] = (token_line_offset >= 10'sd0)
                                 && (token_line_offset <= $signed({1'b0, frame_rows, 4'b0000}) - 10'sd16);
        end
        token_first_slot = 5'({patch_token_mb_y, 4'b0000} % 9'd20);

        token_search = (patch_token_kind == KIND_SEARCH);
        token_drain = token_search && (patch_token_mb_y < rows_expired);
        if (patch_token_kind == KIND_NO_REFERENCE) begin
            token_beat = BEAT_NO_REFERENCE;
        end else begin
            token_beat = BEAT_SKIPPED;
        end

        load_free = !load_valid || (load_taken && load_done);
        patch_token_ready = (slot_count != 3'(SLOTS)) && (!token_search || load_free);
        token_accept = patch_token_valid && patch_token_ready;
    end

    // result slots
    assign slot_pop = beat_valid && beat_ready;
    assign beat_valid = (slot_count != 3'd0) && slot_done[slot_head];
    assign beat_data = slot_data[slot_head];
    assign beat_mb_x = slot_mb_x[slot_head];
    assign beat_mb_y = slot_mb_y[slot_head];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_head <= 2'd0;
            slot_tail <= 2'd0;
            slot_count <= 3'd0;
            slot_done <= '0;
            slot_late <= '0;
        end else begin
            if (slot_pop) begin
                slot_head <= slot_head + 2'd1;
                slot_done[slot_head] <= 1'b0;
            end
            if (token_accept) begin
                slot_tail <= slot_tail + 2'd1;
                slot_done[slot_tail] <= !token_search || token_drain;
                slot_late[slot_tail] <= 1'b0;
            end

            if (load_request && load_expired) begin
                slot_late[load_slot_index] <= 1'b1;
            end
            if (scan_done) begin
                slot_done[finish_slot_index] <= 1'b1;
            end
            slot_count <= slot_count + {2'd0, token_accept} - {2'd0, slot_pop};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (token_accept) begin
            slot_data[slot_tail] <= token_beat;
            slot_mb_x[slot_tail] <= patch_token_mb_x;
            slot_mb_y[slot_tail] <= patch_token_mb_y;
        end
        if (scan_done) begin
            slot_data[finish_slot_index] <= slot_late[finish_slot_index] ? BEAT_SKIPPED : result_beat;
        end
    end

    // loader token
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_drain <= 1'b0;
            load_taken <= 1'b0;
            load_done <= 1'b0;
            load_unit <= 4'd0;
        end else if (token_accept && token_search) begin
            load_valid <= 1'b1;
            load_drain <= token_drain;
            load_taken <= 1'b0;
            load_done <= token_drain;
            load_unit <= 4'd0;
        end else begin
            if (score_start || drain_take) begin
                load_taken <= 1'b1;
            end
            if (load_request && (next_requests == 2'(UNIT_LINES - 1))) begin
                load_unit <= load_unit + 4'd1;
                if (load_unit == 4'(UNITS - 1)) begin
                    load_done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (token_accept && token_search) begin
            load_mb_x <= patch_token_mb_x;
            load_vector_x <= patch_token_vector_x;
            load_vector_y <= patch_token_vector_y;
            load_valid_r <= token_valid_r;
            load_valid_s <= token_valid_s;
            load_slot_index <= slot_tail;
            load_ring_slot <= token_first_slot;
        end else if (load_request) begin
            load_ring_slot <= (load_ring_slot == 5'd19) ? 5'd0 : load_ring_slot + 5'd1;
        end
    end

    // current line loads, one unit ahead of the scorer
    always_comb begin
        load_begin = load_valid
                  && !load_drain
                  && !load_done
                  && (next_state == NEXT_EMPTY || (next_state == NEXT_FULL && score_issue && unit_start))
                  && (next_requests == 2'd0);
        load_request = load_begin || (next_requests != 2'd0);
    end

    // The ring slot of an expired row may be written by a newer line in the
    // same cycle, so its load is not read. A stand-in arrival takes the ring's
    // latency, and the result is sent as skipped.
    assign load_expired = slot_mb_y[load_slot_index] < rows_expired;
    assign line_arrival = ring_read_data_valid || skipped_reads[3];

    // requests leave from registers, which still lands a line one cycle before the scorer needs it
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_read_valid <= 1'b0;
            skipped_reads <= 4'd0;
        end else begin
            ring_read_valid <= load_request && !load_expired;
            skipped_reads <= {skipped_reads[2:0], load_request && load_expired};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (load_request) begin
            ring_read_slot <= load_ring_slot;
            ring_read_mb_x <= load_mb_x;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_state <= NEXT_EMPTY;
            next_requests <= 2'd0;
            next_arrivals <= 2'd0;
        end else begin
            if (load_request) begin
                next_requests <= (next_requests == 2'(UNIT_LINES - 1)) ? 2'd0 : next_requests + 2'd1;
            end
            if (load_begin) begin
                next_state <= NEXT_LOADING;
            end else if (line_arrival && next_arrivals == 2'(UNIT_LINES - 1)) begin
                next_state <= NEXT_FULL;
            end else if (score_issue && unit_start) begin
                next_state <= NEXT_EMPTY;
            end
            if (line_arrival) begin
                next_arrivals <= (next_arrivals == 2'(UNIT_LINES - 1)) ? 2'd0 : next_arrivals + 2'd1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (line_arrival) begin
            next_lines[128*next_arrivals +: 128] <= ring_read_data;
        end
    end

    // scorer step
    always_comb begin
        unit_start = (score_row == 3'd0) && (score_column == 3'd0);
        unit_first = (score_unit == 4'd0);
        unit_last = (score_unit == 4'(UNITS - 1));
        step_last = unit_last && (score_row == 3'd4) && (WIDE || score_column == 3'd4);

        if (WIDE) begin
            select_line = 5'(score_unit) + 5'(score_row);
            top_line = select_line;
            step_candidate = 5'(score_row);
        end else begin
            select_line = {score_unit[2:0], 2'b00} + 5'(score_row);
            top_line = select_line + 5'd3;
            step_candidate = 5'(5 * score_row) + 5'(score_column);
        end
        patch_line_select = (score_base ? 6'd20 : 6'd0) + {1'b0, select_line};

        top_index = (score_base ? 6'd20 : 6'd0) + {1'b0, top_line};
        top_distance = {1'b0, top_index} - {1'b0, release_pointer};
        if (top_distance[6]) begin
            top_distance = top_distance + 7'(RING_LINES);
        end
        top_landed = (top_distance < {1'b0, patch_lines_landed});

        // a drain waits for earlier credits so the count stays bounded
        drain_take = !score_active && load_valid && !load_taken && load_drain && (release_credit < 6'd20);
        score_start = !score_active && load_valid && !load_taken && !load_drain
                   && (next_state == NEXT_FULL) && top_landed;
        score_issue = (score_active && (!unit_start || next_state == NEXT_FULL) && top_landed) || score_start;

        // lines leave the ring once no later step reads them
        release_add = 3'd0;
        if (WIDE) begin
            if (score_row == 3'd0 || unit_last) begin
                release_add = 3'd1;
            end
        end else if (score_column == 3'd4) begin
            if (score_row != 3'd4) begin
                release_add = 3'd1;
            end else if (unit_last) begin
                release_add = 3'd4;
            end
        end

        step_error = |patch_line_error[UNIT_LINES-1:0];
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            score_active <= 1'b0;
            score_base <= 1'b0;
            score_unit <= 4'd0;
            score_row <= 3'd0;
            score_column <= 3'd0;
        end else begin
            if (score_start) begin
                score_active <= 1'b1;
            end
            if (drain_take) begin
                score_base <= !score_base;
            end
            if (score_issue) begin
                if (!WIDE && score_column != 3'd4) begin
                    score_column <= score_column + 3'd1;
                end else begin
                    score_column <= 3'd0;
                    if (score_row != 3'd4) begin
                        score_row <= score_row + 3'd1;
                    end else begin
                        score_row <= 3'd0;
                        score_unit <= unit_last ? 4'd0 : score_unit + 4'd1;
                    end
                end
                if (step_last) begin
                    score_active <= 1'b0;
                    score_base <= !score_base;
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (score_start) begin
            score_vector_x <= load_vector_x;
            score_vector_y <= load_vector_y;
            score_valid_r <= load_valid_r;
            score_valid_s <= load_valid_s;
            score_slot_index <= load_slot_index;
        end
        if (score_issue) begin
            score_error <= (score_start ? 1'b0 : score_error) | step_error;
        end
        if (score_issue && step_last) begin
            finish_vector_x <= score_vector_x;
            finish_vector_y <= score_vector_y;
            finish_valid_r <= score_valid_r;
            finish_valid_s <= score_valid_s;
            finish_slot_index <= score_slot_index;
            finish_error <= score_error | step_error;
        end
    end

    // release credits
    assign patch_line_release = (release_credit != 6'd0) && (patch_lines_landed != 6'd0);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            release_credit <= 6'd0;
            release_pointer <= 6'd0;
        end else begin
            release_credit <= release_credit
                            + (score_issue ? {3'd0, release_add} : 6'd0)
                            + (drain_take ? 6'd20 : 6'd0)
                            - {5'd0, patch_line_release};
            if (patch_line_release) begin
                release_pointer <= (release_pointer == 6'(RING_LINES - 1)) ? 6'd0 : release_pointer + 6'd1;
            end
        end
    end

    // operands
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= score_issue;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (score_issue) begin
            operand_first <= unit_first;
            operand_last <= unit_last;
            operand_candidate <= step_candidate;
            if (unit_start) begin
                current_active <= next_lines;
            end
        end
    end

    generate
        if (WIDE) begin : g_line_operand
            logic unused_patch_lines;

            assign unused_patch_lines = ^patch_line_data[639:PATCH_BITS] ^ ^patch_line_error[3:1];

            always_ff @(posedge gated_clk) begin
                if (score_issue) begin
                    patch_operand <= patch_line_data[PATCH_BITS-1:0];
                end
            end
        end else begin : g_window_operand
            // four patch lines at the current horizontal offset
            always_ff @(posedge gated_clk) begin
                if (score_issue) begin
                    for (int line = 0; line < 4; line++) begin
                        patch_operand[128*line +: 128] <= patch_line_data[160*line + 8*score_column +: 128];
                    end
                end
            end
        end
    endgenerate

    // absolute differences, the increment of negative lanes is added in the tree
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= operand_valid;
        end
    end

    // a group of 16 lanes is one offset (80 lanes) or one current line (64 lanes)
    always_comb begin
        for (int group = 0; group < LANES / 16; group++) begin
            for (int pixel = 0; pixel < 16; pixel++) begin
                logic [7:0] current_pixel;
                logic [7:0] patch_pixel;
                logic [8:0] difference;
                if (WIDE) begin
                    current_pixel = current_active[8*pixel +: 8];
                    patch_pixel = patch_operand[8*(pixel + group) +: 8];
                end else begin
                    current_pixel = current_active[128*group + 8*pixel +: 8];
                    patch_pixel = patch_operand[128*group + 8*pixel +: 8];
                end
                difference = {1'b0, current_pixel} - {1'b0, patch_pixel};
                difference_next_value[16*group + pixel] = difference[7:0] ^ {8{difference[8]}};
                difference_next_sign[16*group + pixel] = difference[8];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (operand_valid) begin
            difference_first <= operand_first;
            difference_last <= operand_last;
            difference_candidate <= operand_candidate;
            difference_value <= difference_next_value;
            difference_sign <= difference_next_sign;
        end
    end

    // adder tree, two stages
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            partial_valid <= difference_valid;
            sum_valid <= partial_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (difference_valid) begin
            partial_first <= difference_first;
            partial_last <= difference_last;
            partial_candidate <= difference_candidate;
            for (int partial = 0; partial < PARTIALS; partial++) begin
                logic [10:0] total;
                total = 11'd0;
                for (int input_index = 0; input_index < PARTIAL_INPUTS; input_index++) begin
                    total = total
                          + {3'd0, difference_value[PARTIAL_INPUTS*partial + input_index]}
                          + {10'd0, difference_sign[PARTIAL_INPUTS*partial + input_index]};
                end
                partial_sum[partial] <= total;
            end
        end
        if (partial_valid) begin
            sum_first <= partial_first;
            sum_last <= partial_last;
            sum_candidate <= partial_candidate;
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                logic [13:0] total;
                total = 14'd0;
                for (int partial = 0; partial < PARTIALS_PER_SUM; partial++) begin
                    total = total + {3'd0, partial_sum[PARTIALS_PER_SUM*candidate + partial]};
                end
                candidate_sum[candidate] <= total;
            end
        end
    end

    // accumulation, the rows rotate so the head row is always the one being scored
    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            accumulated[candidate] = (sum_first ? 16'd0 : accumulator[0][candidate])
                                   + {2'd0, candidate_sum[candidate]};
        end
        scan_trigger = sum_valid && sum_last && (sum_candidate == 5'(ACC_ROWS - 1));
    end

    always_ff @(posedge gated_clk) begin
        if (sum_valid) begin
            for (int row = 0; row < ACC_ROWS - 1; row++) begin
                accumulator[row] <= accumulator[row + 1];
            end
            accumulator[ACC_ROWS - 1] <= accumulated;
            // each row is decoded on its own, so no index past the end is ever written
            for (int row = 0; row < ACC_ROWS; row++) begin
                if (sum_last && (sum_candidate == 5'(row))) begin
                    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                        final_sad[CANDIDATES*row + candidate] <= accumulated[candidate];
                    end
                end
            end
        end
    end

    // best candidate: (0, 0) first, then raster order with strict improvement
    // The scan counters stop at 4. The indexes say so, to keep every read
    // inside the candidates.
    assign scan_row_index = (scan_row > 3'd4) ? 3'd0 : scan_row;
    assign scan_column_index = (scan_column > 3'd4) ? 3'd0 : scan_column;
    assign scan_index = 5'(5 * scan_row_index + scan_column_index);

    always_comb begin
        scan_sad = final_sad[(scan_index < 5'd25) ? scan_index : 5'd0];
        scan_better = finish_valid_s[scan_row_index] && finish_valid_r[scan_column_index] && (scan_sad < best_sad);
        result_vector_x = {finish_vector_x, 2'b00} + 7'(best_column) - 7'd2;
        result_vector_y = {finish_vector_y[2], finish_vector_y, 2'b00} + 6'(best_row) - 6'd2;
        if (finish_error) begin
            result_beat = BEAT_READ_ERROR;
        end else begin
            result_beat = {3'b000, result_vector_y, result_vector_x, best_sad};
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_active <= 1'b0;
            scan_done <= 1'b0;
            scan_row <= 3'd0;
            scan_column <= 3'd0;
        end else begin
            scan_done <= 1'b0;
            if (scan_trigger) begin
                scan_active <= 1'b1;
                scan_row <= 3'd0;
                scan_column <= 3'd0;
            end else if (scan_active) begin
                if (scan_column != 3'd4) begin
                    scan_column <= scan_column + 3'd1;
                end else begin
                    scan_column <= 3'd0;
                    if (scan_row != 3'd4) begin
                        scan_row <= scan_row + 3'd1;
                    end else begin
                        scan_row <= 3'd0;
                        scan_active <= 1'b0;
                        scan_done <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (scan_trigger) begin
            best_sad <= final_sad[12];
            best_row <= 3'd2;
            best_column <= 3'd2;
        end else if (scan_active && scan_better) begin
            best_sad <= scan_sad;
            best_row <= scan_row;
            best_column <= scan_column;
        end
    end

    // invariants
    assert property (@(posedge clk) disable iff (!rst_n) !scan_trigger || (!scan_active && !scan_done));
    assert property (@(posedge clk) disable iff (!rst_n) !line_arrival || next_state == NEXT_LOADING);
    assert property (@(posedge clk) disable iff (!rst_n) !(ring_read_data_valid && skipped_reads[3]));
    assert property (@(posedge clk) disable iff (!rst_n) !(score_issue && unit_start) || next_state == NEXT_FULL);
    assert property (@(posedge clk) disable iff (!rst_n) release_credit <= 6'd44);

endmodule
