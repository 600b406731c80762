module icecap_coarse (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // frame context
    input  logic        frame_begin,
    input  logic        frame_enabled,
    input  logic        frame_has_reference,
    input  logic [4:0]  frame_rows,
    input  logic [4:0]  rows_expired,

    // decimated current frame
    input  logic [10:0] macroblocks_ready,
    output logic        block_read_valid,
    output logic [8:0]  block_read_address,
    input  logic [31:0] decimated_read_data,

    // decimated reference frame
    input  logic [4:0]  reference_rows_loaded,
    output logic        reference_read_valid,
    output logic [8:0]  reference_read_address,
    input  logic [31:0] reference_read_data,

    // tokens
    output logic        token_valid,
    input  logic        token_ready,
    output logic [5:0]  token_mb_x,
    output logic [4:0]  token_mb_y,
    output logic [4:0]  token_vector_x,
    output logic [2:0]  token_vector_y,
    output logic [1:0]  token_kind
);

    localparam logic [1:0] KIND_SEARCH = 2'd0;
    localparam logic [1:0] KIND_NO_REFERENCE = 2'd1;
    localparam logic [1:0] KIND_SKIPPED = 2'd2;

    typedef enum logic [1:0] {
        LOAD_IDLE,
        LOAD_READ,
        LOAD_WAIT
    } load_state_t;

    typedef struct packed {
        logic [5:0] mb_x;
        logic [4:0] mb_y;
        logic [4:0] vector_x;
        logic [2:0] vector_y;
        logic [1:0] kind;
    } token_t;

    logic        gated_clk;
    logic        clock_enable;
    logic        busy;
    logic        wake;

    // frame and sequencer
    logic        frame_active;
    logic        search_mode;
    logic [4:0]  last_row;
    logic [5:0]  next_x;
    logic [4:0]  next_y;
    logic [1:0]  next_y_phase;
    logic [10:0] next_index;
    logic        reach_pending;
    logic        expired;
    logic        macroblock_ready;
    logic [5:0]  reference_rows_needed;
    logic        reference_ready;
    logic        loaders_idle;
    logic        start;
    logic        skip_push;
    logic        no_reference_push;
    logic        advance;

    // reference word loads
    load_state_t load_state;
    logic [3:0]  load_row;
    logic [3:0]  load_slot;
    logic [5:0]  load_word;
    logic        load_fill;
    logic [1:0]  fill_word;
    logic        extra_valid;
    logic        load_begin;
    logic [5:0]  load_begin_word;
    logic        load_row_inside;
    logic        load_done;
    logic        fill_shift;
    logic [1:0]  reference_stage_valid;
    logic [3:0]  reference_stage_row [2];

    // current block loads
    logic        block_active;
    logic [1:0]  block_row;
    logic        block_valid;
    logic [1:0]  block_stage_valid;
    logic [1:0]  block_stage_row [2];

    // search schedule
    logic        computing;
    logic [3:0]  step_column;
    logic [2:0]  step_row;
    logic        last_step;
    logic [4:0]  horizontal_low;
    logic [4:0]  horizontal_high;
    logic [2:0]  vertical_low;
    logic [2:0]  vertical_high;
    logic [4:0]  offset_a;
    logic [4:0]  offset_b;
    logic        scored_a;
    logic        scored_b;
    logic        vertical_inside;

    // candidate tags, aligned with the sad pipeline
    logic [2:0]  tag_valid;
    logic [2:0]  tag_scored_a;
    logic [2:0]  tag_scored_b;
    logic [2:0]  tag_zero_a;
    logic [2:0]  tag_first;
    logic [2:0]  tag_last;
    logic [4:0]  tag_offset [3];
    logic [2:0]  tag_vertical [3];

    logic [3:0][4:0][7:0] taps;
    logic [11:0] sad_a;
    logic [11:0] sad_b;

    // best candidate
    logic [11:0] held_sad;
    logic        wins_a;
    logic        wins_b;
    logic [11:0] best_sad;
    logic [4:0]  best_offset;
    logic [2:0]  best_vertical;
    logic        result_pending;
    logic [1:0]  owed;

    // tokens
    logic        push;
    token_t      push_token;
    logic [5:0]  push_x;
    logic [4:0]  push_y;
    token_t      queue [2];
    logic [1:0]  queue_count;
    logic        pop;

    // clock gate
    assign busy = computing | (tag_valid != 3'b0) | result_pending | (owed != 2'd0)
                | (load_state != LOAD_IDLE) | (reference_stage_valid != 2'b0)
                | block_active | (block_stage_valid != 2'b0);
    assign wake = reach_pending
                & (expired
                   | (!search_mode & macroblock_ready)
                   | (search_mode & ((!block_valid & macroblock_ready)
                                     | (!extra_valid & reference_ready)
                                     | (block_valid & extra_valid))));
    assign clock_enable = frame_begin | (queue_count != 2'd0) | busy | wake;

    icecap_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // macroblock reached next
    assign last_row = frame_rows - 5'd1;
    assign reach_pending = frame_active && (next_y < frame_rows);
    assign expired = (next_y < rows_expired);
    assign macroblock_ready = (macroblocks_ready > next_index);
    assign reference_rows_needed = (next_y < last_row) ? {1'b0, next_y} + 6'd2 : {1'b0, frame_rows};
    assign reference_ready = ({1'b0, reference_rows_loaded} >= reference_rows_needed);
    assign loaders_idle = (load_state == LOAD_IDLE) && (reference_stage_valid == 2'b0)
                       && !block_active && (block_stage_valid == 2'b0);

    // Expiry is checked up to the moment a macroblock starts, so a macroblock
    // that waits for its data when its row expires still leaves as skipped.
    assign start = reach_pending && !expired && search_mode && extra_valid && block_valid
                && (!computing || last_step) && (({1'b0, queue_count} + {1'b0, owed}) < 3'd2);
    assign skip_push = reach_pending && expired && (owed == 2'd0) && (queue_count != 2'd2) && loaders_idle;
    assign no_reference_push = reach_pending && !expired && !search_mode && macroblock_ready
                            && (queue_count != 2'd2);
    assign advance = start || skip_push || no_reference_push;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            search_mode <= 1'b0;
            next_x <= 6'd0;
            next_y <= 5'd0;
            next_y_phase <= 2'd0;
            next_index <= 11'd0;
        end else if (frame_begin) begin
            frame_active <= frame_enabled;
            search_mode <= frame_has_reference;
            next_x <= 6'd0;
            next_y <= 5'd0;
            next_y_phase <= 2'd0;
            next_index <= 11'd0;
        end else begin
            if (push && (push_x == 6'd39) && (push_y == last_row)) begin
                frame_active <= 1'b0;
            end
            if (advance) begin
                next_index <= next_index + 11'd1;
                if (next_x == 6'd39) begin
                    next_x <= 6'd0;
                    next_y <= next_y + 5'd1;
                    next_y_phase <= (next_y_phase == 2'd2) ? 2'd0 : next_y_phase + 2'd1;
                end else begin
                    next_x <= next_x + 6'd1;
                end
            end
        end
    end

    // reference word loads
    // A load brings one word column of the ten window rows into the extra
    // columns. The first macroblock of a row needs words 0 to 2, loaded and
    // shifted in turn once the previous search no longer reads the window.
    assign load_begin_word = (next_x == 6'd0) ? {4'b0, fill_word} : next_x + 6'd2;
    assign load_begin = (load_state == LOAD_IDLE) && reach_pending && search_mode && !expired
                     && !extra_valid && reference_ready && ((next_x != 6'd0) || !computing);
    assign load_row_inside = !((next_y == 5'd0) && (load_row < 4'd3))
                          && !((next_y == last_row) && (load_row > 4'd6));
    assign load_done = (load_state == LOAD_WAIT) && (reference_stage_valid == 2'b0);
    assign fill_shift = load_done && load_fill && (load_word != 6'd2);

    assign reference_read_valid = (load_state == LOAD_READ) && load_row_inside;
    assign reference_read_address = {load_slot, 5'b0} + {2'b0, load_slot, 3'b0} + {3'b0, load_word};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_state <= LOAD_IDLE;
            load_row <= 4'd0;
            load_slot <= 4'd0;
            load_word <= 6'd0;
            load_fill <= 1'b0;
            fill_word <= 2'd0;
            extra_valid <= 1'b0;
            reference_stage_valid <= 2'b0;
        end else begin
            reference_stage_valid <= {reference_stage_valid[0], reference_read_valid};

            if (frame_begin || skip_push) begin
                extra_valid <= 1'b0;
                fill_word <= 2'd0;
            end else if (start) begin
                extra_valid <= 1'b0;
            end else if (load_begin && (load_begin_word >= 6'd40)) begin
                extra_valid <= 1'b1;
            end else if (load_done) begin
                if (fill_shift) begin
                    fill_word <= fill_word + 2'd1;
                end else begin
                    extra_valid <= 1'b1;
                    fill_word <= 2'd0;
                end
            end

            case (load_state)
                LOAD_IDLE: begin
                    if (load_begin && (load_begin_word < 6'd40)) begin
                        load_state <= LOAD_READ;
                        load_row <= 4'd0;
                        load_word <= load_begin_word;
                        load_fill <= (next_x == 6'd0);
                        case (next_y_phase)
                            2'd0:    load_slot <= 4'd9;
                            2'd1:    load_slot <= 4'd1;
                            default: load_slot <= 4'd5;
                        endcase
                    end
                end
                LOAD_READ: begin
                    load_row <= load_row + 4'd1;
                    load_slot <= (load_slot == 4'd11) ? 4'd0 : load_slot + 4'd1;
                    if (load_row == 4'd9) begin
                        load_state <= LOAD_WAIT;
                    end
                end
                default: begin
                    if (load_done) begin
                        load_state <= LOAD_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge gated_clk) begin
        reference_stage_row[0] <= load_row;
        reference_stage_row[1] <= reference_stage_row[0];
    end

    // current block loads
    assign block_read_valid = block_active;
    assign block_read_address = {next_y[0], block_row, 5'b0} + {2'b0, next_y[0], block_row, 3'b0}
                              + {3'b0, next_x};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_active <= 1'b0;
            block_row <= 2'd0;
            block_valid <= 1'b0;
            block_stage_valid <= 2'b0;
        end else begin
            block_stage_valid <= {block_stage_valid[0], block_active};

            if (block_active) begin
                block_row <= block_row + 2'd1;
                if (block_row == 2'd3) begin
                    block_active <= 1'b0;
                end
            end else if (reach_pending && search_mode && !expired && !block_valid
                         && (block_stage_valid == 2'b0) && macroblock_ready) begin
                block_active <= 1'b1;
                block_row <= 2'd0;
            end

            if (frame_begin || start || skip_push) begin
                block_valid <= 1'b0;
            end else if (block_stage_valid[1] && (block_stage_row[1] == 2'd3)) begin
                block_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        block_stage_row[0] <= block_row;
        block_stage_row[1] <= block_stage_row[0];
    end

    // search schedule, two candidates a cycle
    assign last_step = computing && (step_row == 3'd6) && (step_column == 4'd8);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            computing <= 1'b0;
            step_column <= 4'd0;
            step_row <= 3'd0;
            horizontal_low <= 5'd0;
            horizontal_high <= 5'd0;
            vertical_low <= 3'd0;
            vertical_high <= 3'd0;
        end else if (start) begin
            computing <= 1'b1;
            step_column <= 4'd0;
            step_row <= 3'd0;
            horizontal_low <= (next_x == 6'd0) ? 5'd8 : (next_x == 6'd1) ? 5'd4 : 5'd0;
            horizontal_high <= (next_x == 6'd39) ? 5'd8 : (next_x == 6'd38) ? 5'd12 : 5'd16;
            vertical_low <= (next_y == 5'd0) ? 3'd3 : 3'd0;
            vertical_high <= (next_y == last_row) ? 3'd3 : 3'd6;
        end else if (computing) begin
            if (step_column == 4'd8) begin
                step_column <= 4'd0;
                step_row <= step_row + 3'd1;
                if (step_row == 3'd6) begin
                    computing <= 1'b0;
                end
            end else begin
                step_column <= step_column + 4'd1;
            end
        end
    end

    icecap_coarse_window u_window (
        .clk           (clk),
        .unit_clk      (gated_clk),
        .unit_enable   (clock_enable),
        .test_mode     (test_mode),
        .window_shift  (start || fill_shift),
        .extra_write   (reference_stage_valid[1]),
        .extra_row     (reference_stage_row[1]),
        .extra_data    (reference_read_data),
        .strip_load    (start),
        .strip_advance (computing && (step_column == 4'd8) && (step_row != 3'd6)),
        .strip_step    (step_row),
        .taps          (taps)
    );

    icecap_coarse_sad u_sad (
        .clk         (clk),
        .unit_clk    (gated_clk),
        .unit_enable (clock_enable),
        .test_mode   (test_mode),
        .block_write (block_stage_valid[1]),
        .block_row   (block_stage_row[1]),
        .block_data  (decimated_read_data),
        .block_start (start),
        .taps        (taps),
        .sad_a       (sad_a),
        .sad_b       (sad_b)
    );

    // candidate tags
    assign offset_a = {step_column, 1'b0};
    assign offset_b = {step_column, 1'b1};
    assign vertical_inside = (step_row >= vertical_low) && (step_row <= vertical_high);
    assign scored_a = vertical_inside && (offset_a >= horizontal_low) && (offset_a <= horizontal_high);
    assign scored_b = vertical_inside && (offset_b >= horizontal_low) && (offset_b <= horizontal_high);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'b0;
        end else begin
            tag_valid <= {tag_valid[1:0], computing};
        end
    end

    always_ff @(posedge gated_clk) begin
        tag_scored_a <= {tag_scored_a[1:0], scored_a};
        tag_scored_b <= {tag_scored_b[1:0], scored_b};
        tag_zero_a <= {tag_zero_a[1:0], (step_column == 4'd4) && (step_row == 3'd3)};
        tag_first <= {tag_first[1:0], (step_column == 4'd0) && (step_row == 3'd0)};
        tag_last <= {tag_last[1:0], last_step};
        tag_offset[0] <= offset_a;
        tag_offset[1] <= tag_offset[0];
        tag_offset[2] <= tag_offset[1];
        tag_vertical[0] <= step_row;
        tag_vertical[1] <= tag_vertical[0];
        tag_vertical[2] <= tag_vertical[1];
    end

    // best candidate update
    // Candidates arrive in raster order, so a later one must be strictly
    // better, except that (0, 0) also wins a tie. Candidate b is never (0, 0).
    assign held_sad = tag_first[2] ? 12'hfff : best_sad;
    assign wins_a = tag_scored_a[2] && ((sad_a < held_sad) || (tag_zero_a[2] && (sad_a == held_sad)));
    assign wins_b = tag_scored_b[2] && (wins_a ? (sad_b < sad_a) : (sad_b < held_sad));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_sad <= 12'hfff;
            best_offset <= 5'd8;
            best_vertical <= 3'd3;
            result_pending <= 1'b0;
        end else begin
            if (tag_valid[2]) begin
                if (wins_b) begin
                    best_sad <= sad_b;
                    best_offset <= tag_offset[2] + 5'd1;
                    best_vertical <= tag_vertical[2];
                end else if (wins_a) begin
                    best_sad <= sad_a;
                    best_offset <= tag_offset[2];
                    best_vertical <= tag_vertical[2];
                end else begin
                    best_sad <= held_sad;
                end
            end
            result_pending <= tag_valid[2] && tag_last[2];
        end
    end

    // token queue
    assign push = result_pending || skip_push || no_reference_push;
    assign pop = token_valid && token_ready;

    always_comb begin
        push_token.mb_x = push_x;
        push_token.mb_y = push_y;
        if (result_pending) begin
            push_token.vector_x = best_offset - 5'd8;
            push_token.vector_y = best_vertical - 3'd3;
            push_token.kind = KIND_SEARCH;
        end else begin
            push_token.vector_x = 5'd0;
            push_token.vector_y = 3'd0;
            push_token.kind = skip_push ? KIND_SKIPPED : KIND_NO_REFERENCE;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            owed <= 2'd0;
            push_x <= 6'd0;
            push_y <= 5'd0;
            queue_count <= 2'd0;
        end else begin
            owed <= owed + {1'b0, start} - {1'b0, result_pending};

            if (frame_begin) begin
                push_x <= 6'd0;
                push_y <= 5'd0;
            end else if (push) begin
                if (push_x == 6'd39) begin
                    push_x <= 6'd0;
                    push_y <= push_y + 5'd1;
                end else begin
                    push_x <= push_x + 6'd1;
                end
            end

            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pop) begin
            queue[0] <= queue[1];
        end
        if (push) begin
            if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
                queue[0] <= push_token;
            end else begin
                queue[1] <= push_token;
            end
        end
    end

    assign token_valid = (queue_count != 2'd0);
    assign token_mb_x = queue[0].mb_x;
    assign token_mb_y = queue[0].mb_y;
    assign token_vector_x = queue[0].vector_x;
    assign token_vector_y = queue[0].vector_y;
    assign token_kind = queue[0].kind;

    // invariants
    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !push || (queue_count != 2'd2) || pop);

    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(result_pending && (skip_push || no_reference_push)) && !(skip_push && no_reference_push));

    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !result_pending || (best_sad != 12'hfff));

endmodule
