module icecap_pixel_source (
    input  logic       clk,
    input  logic       rst_n,
    output logic [7:0] tdata,
    output logic       tvalid,
    input  logic       tready,
    output logic       tuser,
    output logic       tlast
);
    import icecap_me_model::*;

    // line timing, in pixel clocks from the first sample of one line to the next
    int line_period = 800;
    int gap_percent = 0;

    // faults for the next frame only
    int fault_line = -1;
    int fault_length = PICTURE_WIDTH;
    int stop_sample = -1;
    int extra_lines = 0;
    // idle clocks from the frame's last sample to the next start of frame, or -1 for the line gap and
    // blank lines
    int tail_idle = -1;

    bit sending = 1'b0;
    bit abort = 1'b0;

    initial begin
        tdata = '0;
        tvalid = 1'b0;
        tuser = 1'b0;
        tlast = 1'b0;
    end

    // a master in reset drives no valid
    always @(negedge rst_n) begin
        tvalid <= 1'b0;
    end

    typedef struct {
        picture content;
        int     lines;
        int     blank_lines;
    } request_t;

    request_t requests[$];
    int       tickets = 0;
    int       frames_done = 0;
    event     finished;

    task automatic send_frame(picture content, int lines, int blank_lines);
        int ticket;
        ticket = tickets;
        tickets = tickets + 1;
        requests.push_back('{content: content, lines: lines, blank_lines: blank_lines});
        sending = 1'b1;
        while (frames_done <= ticket) begin
            @(finished);
        end
    endtask

    // the frame in progress, stepped once a clock; the source never waits for tready
    localparam int PHASE_NONE = 0;
    localparam int PHASE_SAMPLES = 1;
    localparam int PHASE_LINE_GAP = 2;
    localparam int PHASE_BLANK = 3;

    request_t current;
    int       phase = PHASE_NONE;
    int       line_number;
    int       sample;
    int       length;
    int       clocks;
    int       idle_left;
    int       sent;

    function automatic void end_frame();
        phase = PHASE_NONE;
        sending = requests.size() > 0;
        abort = 1'b0;
        fault_line = -1;
        fault_length = PICTURE_WIDTH;
        stop_sample = -1;
        extra_lines = 0;
        tail_idle = -1;
        frames_done = frames_done + 1;
        -> finished;
    endfunction

    function automatic void start_line();
        phase = PHASE_SAMPLES;
        length = line_number == fault_line ? fault_length : PICTURE_WIDTH;
        sample = 0;
        clocks = 0;
    endfunction

    always @(posedge clk) begin
        bit valid;
        int value;
        valid = 1'b0;
        if (phase == PHASE_NONE && requests.size() > 0) begin
            current = requests.pop_front();
            sending = 1'b1;
            line_number = 0;
            sent = 0;
            start_line();
        end
        if (phase == PHASE_LINE_GAP && idle_left == 0) begin
            if (line_number < current.lines + extra_lines) begin
                start_line();
            end else begin
                phase = PHASE_BLANK;
                idle_left = current.blank_lines * line_period;
            end
        end
        if (phase != PHASE_NONE && (abort || (phase == PHASE_SAMPLES && sent == stop_sample))) begin
            end_frame();
        end
        if (phase == PHASE_BLANK && idle_left == 0) begin
            end_frame();
        end
        case (phase)
            PHASE_SAMPLES: begin
                if (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
                    clocks++;
                end else begin
                    if (line_number < current.content.lines && sample < PICTURE_WIDTH) begin
                        value = current.content.get(sample, line_number);
                    end else begin
                        value = scenes.hash(sample, line_number, 77);
                    end
                    valid = 1'b1;
                    tdata <= value[7:0];
                    tuser <= line_number == 0 && sample == 0;
                    tlast <= sample == length - 1;
                    sample++;
                    sent++;
                    clocks++;
                    if (sample == length) begin
                        phase = PHASE_LINE_GAP;
                        idle_left = line_period > clocks ? line_period - clocks : 0;
                        line_number++;
                    end

                    // ending here lets a frame queued in this time step start tail_idle clocks later
                    if (tail_idle >= 0 && (sent == stop_sample ||
                                           (phase == PHASE_LINE_GAP && line_number >= current.lines + extra_lines))) begin
                        if (tail_idle == 0) begin
                            end_frame();
                        end else begin
                            phase = PHASE_BLANK;
                            idle_left = tail_idle - 1;
                        end
                    end
                end
            end
            PHASE_LINE_GAP, PHASE_BLANK: begin
                idle_left--;
            end
            default: begin
            end
        endcase
        tvalid <= valid && rst_n;
    end

    // scenes
    class scenery;
        function int hash(int a, int b, int c);
            int unsigned h;
            h = a * 32'h27D4_EB2D ^ b * 32'h1656_67B1 ^ c * 32'h9E37_79B1;
            h = h ^ (h >> 15);
            h = h * 32'h85EB_CA6B;
            h = h ^ (h >> 13);
            return int'(h & 255);
        endfunction

        function int smooth(int x, int y, int shift, int seed);
            int size;
            int grid_x;
            int grid_y;
            int fraction_x;
            int fraction_y;
            int sum;
            size = 1 << shift;
            grid_x = x >>> shift;
            grid_y = y >>> shift;
            fraction_x = x - (grid_x << shift);
            fraction_y = y - (grid_y << shift);
            sum = hash(grid_x, grid_y, seed) * (size - fraction_x) * (size - fraction_y) +
                  hash(grid_x + 1, grid_y, seed) * fraction_x * (size - fraction_y) +
                  hash(grid_x, grid_y + 1, seed) * (size - fraction_x) * fraction_y +
                  hash(grid_x + 1, grid_y + 1, seed) * fraction_x * fraction_y;
            return sum >> (2 * shift);
        endfunction

        function int texture(int x, int y, int seed);
            return (2 * smooth(x, y, 4, seed) + smooth(x, y, 3, seed + 1) + smooth(x, y, 1, seed + 2)) / 4;
        endfunction

        function int clamp(int value);
            return value < 0 ? 0 : (value > 255 ? 255 : value);
        endfunction

        // background displacement at a frame of the edge scene: the velocity changes every frame
        function void edge_offset(int frame, output int offset_x, output int offset_y);
            // frames 1 and 2 move towards opposite corners, so vectors point out of all four edges
            int velocity_x[8] = '{11, -31, 33, -13, 2, -34, 29, -6};
            int velocity_y[8] = '{6, 14, -13, -5, 9, -14, 3, 12};
            offset_x = 0;
            offset_y = 0;
            for (int n = 1; n <= frame; n++) begin
                offset_x += velocity_x[n % 8];
                offset_y += velocity_y[n % 8];
            end
        endfunction

        function picture scene(string kind, int frame, int lines, int seed = 1);
            picture result;
            int offset_x;
            int offset_y;
            result = new(lines);
            if (kind == "edges") begin
                edge_offset(frame, offset_x, offset_y);
            end
            for (int line = 0; line < lines; line++) begin
                for (int column = 0; column < PICTURE_WIDTH; column++) begin
                    int value;
                    case (kind)
                        "still": begin
                            value = texture(column, line, seed);
                            // flat band: every candidate ties there
                            if (column >= 256 && column < 320) begin
                                value = 97;
                            end
                        end
                        "moving": begin
                            value = texture(column + 6 * frame, line - 2 * frame, seed);
                            // objects with their own motion
                            if (column - (80 + 19 * frame) >= 0 && column - (80 + 19 * frame) < 56 &&
                                line - (20 - 7 * (frame % 3)) >= 0 && line - (20 - 7 * (frame % 3)) < 30) begin
                                value = texture(column - 19 * frame, line + 7 * frame, seed + 11);
                            end
                            if (column - (560 - 30 * frame) >= 0 && column - (560 - 30 * frame) < 48 &&
                                line - (2 + 11 * frame) % 40 >= 0 && line - (2 + 11 * frame) % 40 < 24) begin
                                value = texture(column + 30 * frame, line - 11 * frame, seed + 23);
                            end
                            if (column >= 300 && column < 340) begin
                                value = texture(column - 2 * frame, line + 13 * frame, seed + 37);
                            end
                            value = clamp(value + hash(column, line, frame + seed * 131) % 5 - 2);
                        end
                        "edges": begin
                            value = texture(column - offset_x, line - offset_y, seed);
                            // a flat band and a ramp give ties away from (0, 0)
                            if (column >= 192 && column < 240) begin
                                value = 60;
                            end
                            if (column >= 400 && column < 432) begin
                                value = (column - 400) * 4 + 40;
                            end
                            value = clamp(value + hash(column, line, frame + seed * 131) % 3 - 1);
                        end
                        default: begin
                            value = hash(column, line, frame * 1000 + seed);
                        end
                    endcase
                    result.set(column, line, value);
                end
            end
            return result;
        endfunction
    endclass

    scenery scenes = new();

endmodule
