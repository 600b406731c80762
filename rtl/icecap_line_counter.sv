module icecap_line_counter (
    input  logic        clk,
    input  logic        rst_n,

    // samples
    input  logic        sample_valid,
    input  logic [7:0]  sample_luma,
    input  logic        sample_first,
    input  logic        sample_last,
    input  logic        pixel_reset,

    // pixel groups
    output logic        group_valid,
    output logic        group_first,
    output logic [8:0]  group_line,
    output logic [4:0]  group_slot,
    output logic [7:0]  group_column,
    output logic [31:0] group_data,
    output logic        group_current,

    // search state
    input  logic        frame_done,
    input  logic        row_finishing,
    input  logic        row_writer_idle,
    input  logic        reference_reader_idle,
    input  logic        patch_fetch_idle,

    // configuration
    output logic        config_stage,
    output logic        config_commit,
    input  logic        config_next_enable,
    input  logic [4:0]  config_next_rows,
    input  logic [4:0]  config_rows,
    input  logic [31:0] config_ref_base,
    input  logic [15:0] config_ref_stride,
    input  logic [31:0] config_dec_base0,
    input  logic [31:0] config_dec_base1,

    // frame context
    output logic        frame_begin,
    output logic        frame_enabled,
    output logic        frame_has_reference,
    output logic        frame_current,
    output logic [4:0]  frame_rows,
    output logic [31:0] frame_ref_base,
    output logic [15:0] frame_ref_stride,
    output logic [31:0] frame_dec_write_base,
    output logic [31:0] frame_dec_read_base,
    output logic [4:0]  rows_expired,

    // status
    output logic        status_busy,
    output logic        status_buffer,
    output logic        frame_counted,
    output logic        frame_dropped,
    output logic        line_error
);

    localparam logic [9:0]  LAST_COLUMN = 10'd639;
    localparam logic [9:0]  COLUMN_LIMIT = 10'd640;
    localparam logic [8:0]  LAST_GROUP_LINE = 9'd479;
    localparam logic [11:0] WINDOW_CYCLES = 12'd2381;

    typedef enum logic [1:0] {
        FRAME_IDLE,
        FRAME_WAIT,
        FRAME_STAGE
    } frame_state_t;

    // line tracking
    logic        in_frame;
    logic [9:0]  column;
    logic [8:0]  line;
    logic [4:0]  slot;
    logic [23:0] held_samples;

    logic        sof_event;
    logic        take;
    logic [9:0]  sample_column;
    logic [8:0]  sample_line;
    logic [4:0]  sample_slot;
    logic [8:0]  line_limit;
    logic        line_checked;
    logic        line_fault;
    logic        split_line;
    logic        line_end;
    logic        cut_event;
    logic        group_emit;

    // frame controller
    frame_state_t state;
    frame_state_t state_next;
    logic [1:0]  stage_count;
    logic [11:0] window_count;
    logic        window_end;
    logic        queued;
    logic        ready;
    logic        accept;
    logic        drop;
    logic        commit;
    logic        search_busy;

    // frame history
    logic        newest_processed;
    logic        newest_complete;
    logic        newest_cut;
    logic        previous_ok;
    logic [4:0]  previous_rows;
    logic        frame_cut;
    logic [4:0]  expired_count;
    logic        frame_buffer;
    logic        next_buffer;

    // sample decode
    assign line_limit = {config_rows, 4'd0};
    assign sof_event = sample_valid & sample_first & ~pixel_reset;
    assign take = sample_valid & ~pixel_reset & (sample_first | in_frame);
    assign sample_column = sample_first ? 10'd0 : column;
    assign sample_line = sample_first ? 9'd0 : line;
    assign sample_slot = sample_first ? 5'd0 : slot;

    // lines past the frame's height are not checked
    assign line_checked = sample_line < line_limit;
    assign line_fault = take & line_checked & (sample_last ^ (sample_column == LAST_COLUMN));
    assign split_line = sof_event & in_frame & (column != 10'd0) & (line < line_limit);
    assign line_end = take & sample_last & ~line_fault;
    assign cut_event = line_fault | (pixel_reset & in_frame);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            column <= 10'd0;
            line <= 9'd0;
            slot <= 5'd0;
        end else if (pixel_reset) begin
            in_frame <= 1'b0;
        end else if (take) begin
            in_frame <= ~line_fault;
            if (sample_last) begin
                column <= 10'd0;
                line <= (sample_line == 9'd511) ? sample_line : sample_line + 9'd1;
                slot <= (sample_slot == 5'd19) ? 5'd0 : sample_slot + 5'd1;
            end else begin
                column <= (sample_column == COLUMN_LIMIT) ? sample_column : sample_column + 10'd1;
                line <= sample_line;
                slot <= sample_slot;
            end
        end
    end

    // group packing
    always_ff @(posedge clk) begin
        if (take) begin
            held_samples <= {sample_luma, held_samples[23:8]};
        end
    end

    assign group_emit = take & ~line_fault & (sample_column[1:0] == 2'd3) & (sample_line <= LAST_GROUP_LINE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= group_emit;
        end
    end

    always_ff @(posedge clk) begin
        if (group_emit) begin
            group_first <= (sample_line == 9'd0) & (sample_column[9:2] == 8'd0);
            group_line <= sample_line;
            group_slot <= sample_slot;
            group_column <= sample_column[9:2];
            group_data <= {sample_luma, held_samples};
            group_current <= frame_current & frame_enabled;
        end
    end

    // start of frame acceptance
    assign ready = ~search_busy & ~row_finishing & row_writer_idle & reference_reader_idle & patch_fetch_idle;
    assign window_end = window_count == WINDOW_CYCLES;
    assign commit = (state == FRAME_STAGE) & (stage_count == 2'd3);

    always_comb begin
        state_next = state;
        accept = 1'b0;
        drop = 1'b0;
        case (state)
            FRAME_IDLE: begin
                if (sof_event) begin
                    accept = ready;
                    state_next = ready ? FRAME_STAGE : FRAME_WAIT;
                end
            end
            FRAME_WAIT: begin
                if (sof_event) begin
                    // the newer start replaces the pending one
                    drop = 1'b1;
                end else if (ready) begin
                    accept = 1'b1;
                    state_next = FRAME_STAGE;
                end else if (window_end) begin
                    drop = 1'b1;
                    state_next = FRAME_IDLE;
                end
            end
            default: begin
                drop = sof_event & queued;
                if (commit) begin
                    state_next = (queued | sof_event) ? FRAME_WAIT : FRAME_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= FRAME_IDLE;
            stage_count <= 2'd0;
            queued <= 1'b0;
            window_count <= 12'd0;
        end else begin
            state <= state_next;

            if (accept) begin
                stage_count <= 2'd0;
            end else if (state == FRAME_STAGE) begin
                stage_count <= stage_count + 2'd1;
            end

            if (commit) begin
                queued <= 1'b0;
            end else if (state == FRAME_STAGE && sof_event) begin
                queued <= 1'b1;
            end

            if (sof_event) begin
                window_count <= 12'd1;
            end else if (!window_end) begin
                window_count <= window_count + 12'd1;
            end
        end
    end

    assign config_stage = accept;
    assign config_commit = commit;

    // search of the accepted frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_busy <= 1'b0;
        end else if (commit) begin
            search_busy <= config_next_enable;
        end else if (frame_done) begin
            search_busy <= 1'b0;
        end
    end

    // newest frame at the input
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_processed <= 1'b0;
            newest_complete <= 1'b0;
            newest_cut <= 1'b0;
        end else begin
            if (sof_event) begin
                newest_processed <= 1'b0;
            end else if (commit && !queued) begin
                newest_processed <= config_next_enable;
            end

            if (sof_event) begin
                newest_complete <= 1'b0;
            end else if (line_end && sample_line == line_limit - 9'd1) begin
                newest_complete <= 1'b1;
            end

            if (cut_event) begin
                newest_cut <= 1'b1;
            end else if (sof_event) begin
                newest_cut <= 1'b0;
            end
        end
    end

    // a start during staging leaves the staged frame incomplete, so the next one has no reference
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_ok <= 1'b0;
            previous_rows <= 5'd0;
        end else if (sof_event && state != FRAME_STAGE) begin
            previous_ok <= newest_processed & newest_complete;
            previous_rows <= config_rows;
        end else if (commit && (queued || sof_event)) begin
            previous_ok <= 1'b0;
        end
    end

    // frame context
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_begin <= 1'b0;
            frame_enabled <= 1'b0;
            frame_has_reference <= 1'b0;
            frame_current <= 1'b0;
            frame_cut <= 1'b0;
            frame_buffer <= 1'b0;
            next_buffer <= 1'b0;
        end else begin
            frame_begin <= commit;

            if (commit) begin
                frame_enabled <= config_next_enable;
                frame_has_reference <= config_next_enable & previous_ok & (previous_rows == config_next_rows);
            end

            if (commit && config_next_enable) begin
                frame_buffer <= next_buffer;
                next_buffer <= ~next_buffer;
            end

            if (commit) begin
                frame_current <= ~(queued | sof_event);
            end else if (sof_event) begin
                frame_current <= 1'b0;
            end

            if (commit) begin
                frame_cut <= 1'b0;
            end else if (cut_event || newest_cut) begin
                frame_cut <= 1'b1;
            end
        end
    end

    // row y expires when line 16y + 19 ends
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expired_count <= 5'd0;
        end else if (commit) begin
            expired_count <= 5'd0;
        end else if (line_end && frame_current && sample_line[3:0] == 4'd3 && sample_line[8:4] != 5'd0) begin
            expired_count <= (sample_line[8:4] > config_rows) ? config_rows : sample_line[8:4];
        end
    end

    assign rows_expired = (frame_begin | (frame_current & ~frame_cut)) ? expired_count : config_rows;

    assign frame_rows = config_rows;
    assign frame_ref_base = config_ref_base;
    assign frame_ref_stride = config_ref_stride;
    assign frame_dec_write_base = frame_buffer ? config_dec_base1 : config_dec_base0;
    assign frame_dec_read_base = frame_buffer ? config_dec_base0 : config_dec_base1;

    // status events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_counted <= 1'b0;
            frame_dropped <= 1'b0;
            line_error <= 1'b0;
        end else begin
            frame_counted <= commit & config_next_enable;
            frame_dropped <= drop;
            line_error <= line_fault | split_line;
        end
    end

    assign status_busy = search_busy | row_finishing | ~row_writer_idle;
    assign status_buffer = frame_buffer;

    assert property (@(posedge clk) disable iff (!rst_n)
        !frame_done || search_busy);

    assert property (@(posedge clk) disable iff (!rst_n)
        !frame_begin || rows_expired == 5'd0);

endmodule
