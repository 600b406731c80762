package icecap_me_model;

    localparam int PICTURE_WIDTH = 640;
    localparam int MB_SIZE = 16;
    localparam int MB_COLUMNS = 40;
    localparam int DECIMATED_WIDTH = 160;
    localparam int MAX_FRAME_ROWS = 30;
    localparam int COARSE_RANGE_X = 8;
    localparam int COARSE_RANGE_Y = 3;
    localparam int REFINE_RANGE = 2;
    localparam int DECIMATED_SLOT = 256;
    localparam int DECIMATED_BEATS = 20;

    // register offsets
    localparam bit [7:0] REG_ID = 8'h00;
    localparam bit [7:0] REG_CTRL = 8'h04;
    localparam bit [7:0] REG_FRAME_ROWS = 8'h08;
    localparam bit [7:0] REG_REF_BASE = 8'h0C;
    localparam bit [7:0] REG_REF_STRIDE = 8'h10;
    localparam bit [7:0] REG_DEC_BASE0 = 8'h14;
    localparam bit [7:0] REG_DEC_BASE1 = 8'h18;
    localparam bit [7:0] REG_STATUS = 8'h1C;
    localparam bit [7:0] REG_COMMAND = 8'h20;
    localparam bit [7:0] REG_FRAME_COUNT = 8'h24;
    localparam bit [7:0] REG_DROP_COUNT = 8'h28;
    localparam bit [7:0] REG_SKIP_COUNT = 8'h2C;
    localparam bit [7:0] REG_ERROR_COUNT = 8'h30;
    localparam bit [31:0] ID_VALUE = 32'h1CEC_0100;

    localparam bit [1:0] RESP_OKAY = 2'b00;
    localparam bit [1:0] RESP_EXOKAY = 2'b01;
    localparam bit [1:0] RESP_SLVERR = 2'b10;
    localparam bit [1:0] RESP_DECERR = 2'b11;

    // pix_tready rises on this pix_clk edge after a pixel reset, counted from the release with an edge at the
    // release as the first. A release in the synchronizer's recovery window takes one edge more.
    localparam int PIXEL_READY_EDGE = 5;

    typedef struct {
        bit        enable;
        int        frame_rows;
        bit [31:0] ref_base;
        bit [31:0] ref_stride;
        bit [31:0] dec_base0;
        bit [31:0] dec_base1;
    } config_t;

    typedef struct {
        bit no_reference;
        bit skipped;
        bit read_error;
        int mv_x;
        int mv_y;
        int sad;
    } beat_t;

    typedef struct {
        bit [31:0] address;
        int        beats;
    } read_t;

    typedef read_t read_list_t[$];

    // full-resolution picture, 640 pixels by lines
    class picture;
        int lines;
        byte unsigned pixel[];

        function new(int line_count);
            lines = line_count;
            pixel = new[line_count * PICTURE_WIDTH];
        endfunction

        function int get(int column, int line);
            return int'(pixel[line * PICTURE_WIDTH + column]);
        endfunction

        function void set(int column, int line, int value);
            pixel[line * PICTURE_WIDTH + column] = byte'(value);
        endfunction
    endclass

    // decimated picture, 160 pixels by rows
    class decimated;
        int rows;
        byte unsigned pixel[];

        function new(int row_count);
            rows = row_count;
            pixel = new[row_count * DECIMATED_WIDTH];
        endfunction

        function int get(int column, int row);
            return int'(pixel[row * DECIMATED_WIDTH + column]);
        endfunction

        function void set(int column, int row, int value);
            pixel[row * DECIMATED_WIDTH + column] = byte'(value);
        endfunction
    endclass

    // fabric memory contents and injected responses, 8-byte words
    class memory;
        bit [63:0] word[bit [28:0]];
        bit [1:0]  read_response[bit [28:0]];
        bit [1:0]  write_response[bit [28:0]];

        function bit [63:0] fill(bit [28:0] index);
            bit [31:0] hash;
            hash = {3'b000, index} * 32'h9E37_79B1;
            hash = hash ^ (hash >> 15);
            return {hash, ~hash ^ 32'h5A5A_0F0F};
        endfunction

        function bit [63:0] read_word(bit [31:0] address);
            bit [28:0] index;
            index = address[31:3];
            if (word.exists(index)) begin
                return word[index];
            end
            return fill(index);
        endfunction

        function void write_word(bit [31:0] address, bit [63:0] data);
            word[address[31:3]] = data;
        endfunction

        function int read_byte(bit [31:0] address);
            bit [63:0] data;
            data = read_word(address);
            return int'(data[address[2:0] * 8 +: 8]);
        endfunction

        function void write_byte(bit [31:0] address, int value);
            bit [63:0] data;
            data = read_word(address);
            data[address[2:0] * 8 +: 8] = value[7:0];
            word[address[31:3]] = data;
        endfunction

        function bit [1:0] read_response_of(bit [31:0] address);
            if (read_response.exists(address[31:3])) begin
                return read_response[address[31:3]];
            end
            return RESP_OKAY;
        endfunction

        function bit [1:0] write_response_of(bit [31:0] address);
            if (write_response.exists(address[31:3])) begin
                return write_response[address[31:3]];
            end
            return RESP_OKAY;
        endfunction

        function void store_picture(picture source, bit [31:0] base, bit [31:0] stride);
            for (int line = 0; line < source.lines; line++) begin
                for (int column = 0; column < PICTURE_WIDTH; column += 8) begin
                    bit [63:0] data;
                    for (int n = 0; n < 8; n++) begin
                        data[n * 8 +: 8] = source.pixel[line * PICTURE_WIDTH + column + n];
                    end
                    write_word(base + line * stride + column, data);
                end
            end
        endfunction

        function picture load_picture(bit [31:0] base, bit [31:0] stride, int lines);
            picture result;
            result = new(lines);
            for (int line = 0; line < lines; line++) begin
                for (int column = 0; column < PICTURE_WIDTH; column += 8) begin
                    bit [63:0] data;
                    data = read_word(base + line * stride + column);
                    for (int n = 0; n < 8; n++) begin
                        result.pixel[line * PICTURE_WIDTH + column + n] = data[n * 8 +: 8];
                    end
                end
            end
            return result;
        endfunction
    endclass

    // reference computations
    class estimator;

        static function bit [31:0] beat_pack(beat_t beat);
            bit [31:0] data;
            data = '0;
            if (beat.skipped) begin
                data[30] = 1'b1;
            end else if (beat.read_error) begin
                data[31] = 1'b1;
            end else if (beat.no_reference) begin
                data[29] = 1'b1;
            end else begin
                data[15:0] = beat.sad[15:0];
                data[22:16] = beat.mv_x[6:0];
                data[28:23] = beat.mv_y[5:0];
            end
            return data;
        endfunction

        static function string beat_text(bit [31:0] data);
            int mv_x;
            int mv_y;
            if (data[30]) begin
                return "skipped";
            end
            if (data[31]) begin
                return "read_error";
            end
            if (data[29]) begin
                return "no_reference";
            end
            mv_x = int'(signed'(data[22:16]));
            mv_y = int'(signed'(data[28:23]));
            return $sformatf("(%0d,%0d) sad %0d", mv_x, mv_y, data[15:0]);
        endfunction

        static function bit config_same(config_t a, config_t b);
            return a.enable == b.enable && a.frame_rows == b.frame_rows && a.ref_base == b.ref_base &&
                   a.ref_stride == b.ref_stride && a.dec_base0 == b.dec_base0 && a.dec_base1 == b.dec_base1;
        endfunction

        static function string config_text(config_t value);
            return $sformatf("enable %0d rows %0d ref %h stride %0d dec %h/%h", value.enable, value.frame_rows,
                             value.ref_base, value.ref_stride, value.dec_base0, value.dec_base1);
        endfunction

        // decimation
        static function int decimate_pixel(picture source, int column, int row);
            int sum;
            sum = 8;
            for (int b = 0; b < 4; b++) begin
                for (int a = 0; a < 4; a++) begin
                    sum += source.get(4 * column + a, 4 * row + b);
                end
            end
            return sum >> 4;
        endfunction

        static function decimated decimate(picture source, int rows);
            decimated result;
            result = new(rows);
            for (int row = 0; row < rows; row++) begin
                for (int column = 0; column < DECIMATED_WIDTH; column++) begin
                    result.set(column, row, decimate_pixel(source, column, row));
                end
            end
            return result;
        endfunction

        // coarse search
        static function int coarse_cost(decimated current, decimated reference, int mb_x, int mb_y, int u, int v);
            int cost;
            cost = 0;
            for (int b = 0; b < 4; b++) begin
                for (int a = 0; a < 4; a++) begin
                    int difference;
                    difference = current.get(4 * mb_x + a, 4 * mb_y + b) -
                                 reference.get(4 * mb_x + u + a, 4 * mb_y + v + b);
                    cost += difference < 0 ? -difference : difference;
                end
            end
            return cost;
        endfunction

        static function void coarse_search(decimated current, decimated reference, int mb_x, int mb_y,
                                              int frame_rows, output int best_u, output int best_v);
            int best_cost;
            best_u = 0;
            best_v = 0;
            best_cost = coarse_cost(current, reference, mb_x, mb_y, 0, 0);

            // raster order, strict improvement, so (0, 0) and then the earliest win ties
            for (int v = -COARSE_RANGE_Y; v <= COARSE_RANGE_Y; v++) begin
                for (int u = -COARSE_RANGE_X; u <= COARSE_RANGE_X; u++) begin
                    int cost;
                    if (4 * mb_x + u < 0 || 4 * mb_x + u > DECIMATED_WIDTH - 4) begin
                        continue;
                    end
                    if (4 * mb_y + v < 0 || 4 * mb_y + v > 4 * frame_rows - 4) begin
                        continue;
                    end
                    cost = coarse_cost(current, reference, mb_x, mb_y, u, v);
                    if (cost < best_cost) begin
                        best_cost = cost;
                        best_u = u;
                        best_v = v;
                    end
                end
            end
        endfunction

        // refinement
        static function int refine_sad(picture current, picture reference, int mb_x, int mb_y, int dx, int dy);
            int sad;
            int column;
            int line;
            column = MB_SIZE * mb_x;
            line = MB_SIZE * mb_y;
            sad = 0;
            for (int b = 0; b < MB_SIZE; b++) begin
                int current_base;
                int reference_base;
                current_base = (line + b) * PICTURE_WIDTH + column;
                reference_base = (line + dy + b) * PICTURE_WIDTH + column + dx;
                for (int a = 0; a < MB_SIZE; a++) begin
                    int difference;
                    difference = int'(current.pixel[current_base + a]) - int'(reference.pixel[reference_base + a]);
                    sad += difference < 0 ? -difference : difference;
                end
            end
            return sad;
        endfunction

        static function beat_t refine(picture current, picture reference, int mb_x, int mb_y, int u, int v,
                                         int frame_rows);
            beat_t beat;
            int best_sad;
            int best_r;
            int best_s;
            best_r = 0;
            best_s = 0;
            best_sad = refine_sad(current, reference, mb_x, mb_y, 4 * u, 4 * v);
            for (int s = -REFINE_RANGE; s <= REFINE_RANGE; s++) begin
                for (int r = -REFINE_RANGE; r <= REFINE_RANGE; r++) begin
                    int column;
                    int line;
                    int sad;
                    column = MB_SIZE * mb_x + 4 * u + r;
                    line = MB_SIZE * mb_y + 4 * v + s;
                    if (column < 0 || column > PICTURE_WIDTH - MB_SIZE) begin
                        continue;
                    end
                    if (line < 0 || line > MB_SIZE * frame_rows - MB_SIZE) begin
                        continue;
                    end
                    sad = refine_sad(current, reference, mb_x, mb_y, 4 * u + r, 4 * v + s);
                    if (sad < best_sad) begin
                        best_sad = sad;
                        best_r = r;
                        best_s = s;
                    end
                end
            end
            beat.no_reference = 1'b0;
            beat.skipped = 1'b0;
            beat.read_error = 1'b0;
            beat.mv_x = 4 * u + best_r;
            beat.mv_y = 4 * v + best_s;
            beat.sad = best_sad;
            return beat;
        endfunction

        // reference patch reads of one macroblock
        static function read_list_t patch_reads(int mb_x, int mb_y, int u, int v, int frame_rows,
                                                   bit [31:0] ref_base, bit [31:0] ref_stride);
            read_list_t reads;
            int patch_column;
            int patch_line;
            int first_column;
            int last_column;
            patch_column = MB_SIZE * mb_x + 4 * u - 2;
            patch_line = MB_SIZE * mb_y + 4 * v - 2;
            first_column = patch_column < 0 ? 0 : patch_column;
            last_column = patch_column + 19 > PICTURE_WIDTH - 1 ? PICTURE_WIDTH - 1 : patch_column + 19;
            for (int line = patch_line; line < patch_line + 20; line++) begin
                bit [31:0] start;
                bit [31:0] finish;
                bit [31:0] boundary;
                if (line < 0 || line > MB_SIZE * frame_rows - 1) begin
                    continue;
                end
                start = ref_base + line * ref_stride + (first_column & ~7);
                finish = ref_base + line * ref_stride + ((last_column + 8) & ~7);
                boundary = (start & ~32'hFFF) + 32'h1000;
                if (finish > boundary) begin
                    reads.push_back('{address: start, beats: (boundary - start) / 8});
                    reads.push_back('{address: boundary, beats: (finish - boundary) / 8});
                end else begin
                    reads.push_back('{address: start, beats: (finish - start) / 8});
                end
            end
            return reads;
        endfunction
    endclass

    // frame rules: configuration in force, buffers, reference
    class frame_rules;
        config_t in_force;
        bit      buffer;
        bit      last_accepted;
        bit      last_processed;
        bit      last_complete;
        int      last_rows;

        function new();
            core_reset();
        endfunction

        function void core_reset();
            in_force.enable = 1'b0;
            in_force.frame_rows = MAX_FRAME_ROWS;
            in_force.ref_base = '0;
            in_force.ref_stride = 32'd640;
            in_force.dec_base0 = '0;
            in_force.dec_base1 = '0;
            buffer = 1'b0;
            last_accepted = 1'b0;
            last_processed = 1'b0;
            last_complete = 1'b0;
            last_rows = 0;
        endfunction

        // configuration that a start of frame would bring into force
        function config_t loaded(bit accepted, bit update, config_t programmed);
            if (accepted && update) begin
                return programmed;
            end
            return in_force;
        endfunction

        // a start of frame: returns whether the frame is processed and has a reference
        function void start_frame(bit accepted, config_t next, output bit processed, output bit has_reference,
                                  output bit write_buffer);
            processed = 1'b0;
            has_reference = 1'b0;
            write_buffer = buffer;
            if (accepted) begin
                in_force = next;
                processed = next.enable;
                has_reference = processed && last_accepted && last_processed && last_complete &&
                                last_rows == next.frame_rows;
                if (processed) begin
                    buffer = ~buffer;
                end
            end
            last_accepted = accepted;
            last_processed = processed;
            last_complete = 1'b0;
            last_rows = next.frame_rows;
        endfunction

        function void frame_complete();
            last_complete = 1'b1;
        endfunction
    endclass

    // programmed registers on the register clock
    class register_file;
        bit [31:0] ctrl;
        bit [31:0] frame_rows;
        bit [31:0] ref_base;
        bit [31:0] ref_stride;
        bit [31:0] dec_base0;
        bit [31:0] dec_base1;

        function new();
            reset();
        endfunction

        function void reset();
            ctrl = '0;
            frame_rows = 32'd30;
            ref_base = '0;
            ref_stride = 32'd640;
            dec_base0 = '0;
            dec_base1 = '0;
        endfunction

        function bit update();
            return ctrl[1];
        endfunction

        function config_t programmed();
            config_t value;
            value.enable = ctrl[0];
            value.frame_rows = int'(frame_rows[4:0]);
            value.ref_base = ref_base;
            value.ref_stride = ref_stride;
            value.dec_base0 = dec_base0;
            value.dec_base1 = dec_base1;
            return value;
        endfunction

        static function bit listed(bit [7:0] address);
            return address <= REG_ERROR_COUNT && address[1:0] == 2'b00;
        endfunction

        static function bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strobe);
            bit [31:0] result;
            result = old;
            for (int n = 0; n < 4; n++) begin
                if (strobe[n]) begin
                    result[n * 8 +: 8] = data[n * 8 +: 8];
                end
            end
            return result;
        endfunction

        // a write: applies it and gives the response; command bits come back in command
        function bit [1:0] write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] command);
            bit [31:0] value;
            command = 2'b00;
            if (address[1:0] != 2'b00) begin
                return RESP_SLVERR;
            end
            case (address)
                REG_CTRL: begin
                    ctrl = merge(ctrl, data, strobe) & 32'h3;
                end
                REG_FRAME_ROWS: begin
                    value = merge(frame_rows, data, strobe);
                    if (value < 1 || value > 30) begin
                        return RESP_SLVERR;
                    end
                    frame_rows = value;
                end
                REG_REF_BASE: begin
                    ref_base = merge(ref_base, data, strobe) & ~32'h7;
                end
                REG_REF_STRIDE: begin
                    ref_stride = merge(ref_stride, data, strobe) & 32'hFFF8;
                end
                REG_DEC_BASE0: begin
                    dec_base0 = merge(dec_base0, data, strobe) & ~32'hFF;
                end
                REG_DEC_BASE1: begin
                    dec_base1 = merge(dec_base1, data, strobe) & ~32'hFF;
                end
                REG_COMMAND: begin
                    value = merge(32'h0, data, strobe);
                    command = value[1:0];
                end
                REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_DROP_COUNT, REG_SKIP_COUNT, REG_ERROR_COUNT: begin
                    return RESP_SLVERR;
                end
                default: begin
                    return RESP_DECERR;
                end
            endcase
            return RESP_OKAY;
        endfunction

        // a read of a programmed register; read_only tells the caller to supply status or a counter
        function bit [1:0] read(bit [7:0] address, output bit [31:0] data, output bit read_only);
            data = '0;
            read_only = 1'b0;
            if (address[1:0] != 2'b00) begin
                return RESP_SLVERR;
            end
            case (address)
                REG_ID: data = ID_VALUE;
                REG_CTRL: data = ctrl;
                REG_FRAME_ROWS: data = frame_rows;
                REG_REF_BASE: data = ref_base;
                REG_REF_STRIDE: data = ref_stride;
                REG_DEC_BASE0: data = dec_base0;
                REG_DEC_BASE1: data = dec_base1;
                REG_COMMAND: data = '0;
                REG_STATUS, REG_FRAME_COUNT, REG_DROP_COUNT, REG_SKIP_COUNT, REG_ERROR_COUNT: read_only = 1'b1;
                default: return RESP_DECERR;
            endcase
            return RESP_OKAY;
        endfunction
    endclass

endpackage
