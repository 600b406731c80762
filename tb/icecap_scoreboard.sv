module icecap_scoreboard (
    input logic        core_clk,
    input logic        reg_clk,
    input logic        pix_clk,
    input logic        core_rst_n,
    input logic        reg_rst_n,
    input logic        pix_rst_n,
    input logic [7:0]  pix_tdata,
    input logic        pix_tvalid,
    input logic        pix_tready,
    input logic        pix_tuser,
    input logic        pix_tlast,
    input logic [31:0] mv_tdata,
    input logic        mv_tvalid,
    input logic        mv_tready,
    input logic        mv_tuser,
    input logic        mv_tlast,
    input logic [31:0] m_axi_araddr,
    input logic [7:0]  m_axi_arlen,
    input logic        m_axi_arvalid,
    input logic        m_axi_arready,
    input logic [63:0] m_axi_rdata,
    input logic [1:0]  m_axi_rresp,
    input logic        m_axi_rlast,
    input logic        m_axi_rvalid,
    input logic        m_axi_rready,
    input logic [31:0] m_axi_awaddr,
    input logic [7:0]  m_axi_awlen,
    input logic        m_axi_awvalid,
    input logic        m_axi_awready,
    input logic [63:0] m_axi_wdata,
    input logic        m_axi_wlast,
    input logic        m_axi_wvalid,
    input logic        m_axi_wready,
    input logic [1:0]  m_axi_bresp,
    input logic        m_axi_bvalid,
    input logic        m_axi_bready,
    input logic [7:0]  s_axil_awaddr,
    input logic        s_axil_awvalid,
    input logic        s_axil_awready,
    input logic [31:0] s_axil_wdata,
    input logic [3:0]  s_axil_wstrb,
    input logic        s_axil_wvalid,
    input logic        s_axil_wready,
    input logic [1:0]  s_axil_bresp,
    input logic        s_axil_bvalid,
    input logic        s_axil_bready,
    input logic [7:0]  s_axil_araddr,
    input logic        s_axil_arvalid,
    input logic        s_axil_arready,
    input logic [31:0] s_axil_rdata,
    input logic [1:0]  s_axil_rresp,
    input logic        s_axil_rvalid,
    input logic        s_axil_rready,
    input logic        test_mode
);
    import icecap_me_model::*;

    localparam int SEARCH_WINDOW_CYCLES = 2381;
    // the configuration load follows the start of frame through the pixel crossing: allow 1 us
    localparam realtime LOAD_WINDOW = 1000.0;
    // from a random start, no output is judged before the resets have acted
    localparam realtime SETTLE_TIME = 100.0;
    localparam int READ_PATCH = 0;
    localparam int READ_DECIMATED = 1;

    typedef struct {
        bit      accepted;
        config_t settings;
    } option_t;

    typedef struct {
        realtime at;
        bit      update;
        config_t programmed;
    } history_t;

    class frame_record;
        int          index;
        realtime     start_time;
        bit          options_built;
        option_t     options[$];
        bit          resolved;
        bit          accepted;
        bit          processed;
        bit          has_reference;
        bit          abandoned;
        config_t     settings;
        bit          write_buffer;
        bit [31:0]   write_base;
        bit [31:0]   read_base;
        int          rows;
        picture      pixels;
        int          line;
        int          column;
        bit          complete;
        bit          cut;
        bit          line_error_seen;
        bit          line_error_uncertain;
        bit          row_done[MAX_FRAME_ROWS];
        realtime     row_done_time[MAX_FRAME_ROWS];
        bit          row_expired[MAX_FRAME_ROWS];
        realtime     row_expire_time[MAX_FRAME_ROWS];
        bit          row_abnormal[MAX_FRAME_ROWS];
        frame_record previous_search;
        frame_record previous_writer;
        frame_record dropped_follower;
        bit          writes_waiting;
        int          rows_answered;
        realtime     answered_time;
        int          beats;
        realtime     last_beat_time;
        bit          search_done;
        realtime     search_done_time;
        bit          row_skipping[MAX_FRAME_ROWS];
        int          skipped_beats;
        int          error_beats;
        bit          prepared;
        decimated    current_decimated;
        picture      reference;
        decimated    reference_rows[int];
        bit [31:0]   expected[int];
        read_list_t  mb_reads[int];
        int          expected_reads[longint];
        int          required_reads[longint];
        int          observed_reads[longint];
        bit [63:0]   decimated_capture[bit [31:0]];
        bit          row_claimed[4 * MAX_FRAME_ROWS];
        bit          row_written[4 * MAX_FRAME_ROWS];
        int          rows_claimed;

        function new(int number, realtime start);
            index = number;
            start_time = start;
            rows_answered = 0;
            answered_time = 0.0;
            pixels = new(MB_SIZE * MAX_FRAME_ROWS);
            for (int y = 0; y < MAX_FRAME_ROWS; y++) begin
                row_done[y] = 1'b0;
                row_expired[y] = 1'b0;
                row_abnormal[y] = 1'b0;
                row_skipping[y] = 1'b0;
            end
            for (int j = 0; j < 4 * MAX_FRAME_ROWS; j++) begin
                row_claimed[j] = 1'b0;
                row_written[j] = 1'b0;
            end
        endfunction
    endclass

    typedef struct {
        bit [31:0]   address;
        int          beats;
        int          kind;
        frame_record frame;
        int          received;
    } read_burst_t;

    typedef struct {
        bit [31:0]   address;
        int          beats;
        frame_record frame;
        int          row;
        bit [63:0]   data[$];
    } write_burst_t;

    class board;
        // set by the testbench
        memory        store;
        realtime      core_period = 13.33;
        realtime      pix_period = 39.68;
        bit           loose = 1'b0;
        bit           audit = 1'b0;
        bit [31:0]    status_care = 32'hFFFF_FFFD;
        bit           busy_expected = 1'b0;
        bit           rows_may_be_lost = 1'b0;
        int           verbose = 1;

        int           errors = 0;
        frame_rules   rules;
        register_file registers;
        history_t     history[$];

        frame_record  frames[$];
        frame_record  current;
        frame_record  pending;
        frame_record  beat_frames[$];
        frame_record  last_searched;
        bit           discarding;
        int           frame_number;
        int           starts_seen;
        realtime      frame_period;
        int           beats_seen;

        read_burst_t  reads[$];
        write_burst_t writes[$];
        int           responses_pending;
        frame_record  response_frames[$];
        bit [63:0]    write_beats[$];

        // counters and sticky bits as the block should hold them
        int           frame_count;
        int           drop_count;
        int           skip_count;
        int           error_count;
        bit           axi_error;
        bit           row_skipped;
        bit           frame_dropped;
        bit           line_error;
        bit           line_error_maybe;
        int           error_beats_total;
        bit           frame_buffer;
        int           skips_total;
        int           drops_total;

        // figures
        int           row_latency_max;
        int           mb_interval_max;
        string        mb_interval_place;
        string        row_latency_place;
        int           rows_measured;

        // register port
        bit           lite_address_done;
        bit           lite_data_done;
        bit [7:0]     lite_address;
        bit [31:0]    lite_data;
        bit [3:0]     lite_strobe;
        bit [1:0]     lite_write_expected[$];
        bit [1:0]     lite_read_response[$];
        bit [31:0]    lite_read_data[$];
        bit [7:0]     lite_read_address[$];
        bit           lite_read_accepted_now;
        int           same_cycle_accesses;
        bit           lite_read_only[$];

        // core reset state, kept by the monitor
        bit           core_in_reset;
        realtime      pixel_reset_time;
        int           core_high_cycles;

        function new();
            rules = new();
            registers = new();
            history.push_back('{at: 0.0, update: 1'b0, programmed: registers.programmed()});
            discarding = 1'b1;
            frame_number = 0;
            starts_seen = 0;
            beats_seen = 0;
            current = null;
            pending = null;
            clear_counts();
            clear_sticky();
            error_beats_total = 0;
            frame_buffer = 1'b0;
            skips_total = 0;
            drops_total = 0;
            row_latency_max = 0;
            mb_interval_max = 0;
            rows_measured = 0;
            lite_address_done = 1'b0;
            lite_data_done = 1'b0;
            core_in_reset = 1'b1;
            lite_read_accepted_now = 1'b0;
            same_cycle_accesses = 0;
            core_high_cycles = 0;
        endfunction

        function void fail(string text);
            $display("BENCH FAIL %0t scoreboard: %s", $realtime, text);
            errors++;
        endfunction

        function void note(string text);
            if (verbose > 0) begin
                $display("%0t scoreboard: %s", $realtime, text);
            end
        endfunction

        function void clear_counts();
            frame_count = 0;
            drop_count = 0;
            skip_count = 0;
            error_count = 0;
        endfunction

        function void clear_sticky();
            axi_error = 1'b0;
            row_skipped = 1'b0;
            frame_dropped = 1'b0;
            line_error = 1'b0;
            line_error_maybe = 1'b0;
        endfunction

        function longint read_key(bit [31:0] address, int beats);
            return longint'(address) * 16 + longint'(beats);
        endfunction

        function realtime line_time();
            return 800.0 * pix_period;
        endfunction

        // decimated row index of an address in a buffer, or -1
        function int buffer_row(bit [31:0] address, bit [31:0] base, int rows);
            bit [31:0] offset;
            if (address < base) begin
                return -1;
            end
            offset = address - base;
            if (offset[7:0] != 8'h00 || offset >= 32'(DECIMATED_SLOT * 4 * rows)) begin
                return -1;
            end
            return int'(offset >> 8);
        endfunction

        // programmed state at a time
        function history_t history_at(realtime at);
            history_t state;
            state = history[0];
            foreach (history[n]) begin
                if (history[n].at <= at) begin
                    state = history[n];
                end
            end
            return state;
        endfunction

        function void record_registers(realtime at);
            if (verbose > 1) begin
                $display("%0t scoreboard: registers now ctrl %h, from %0t", $realtime, registers.ctrl, at);
            end
            history.push_back('{at: at, update: registers.update(), programmed: registers.programmed()});
            if (history.size() > 64) begin
                void'(history.pop_front());
            end
        endfunction

        // pixel input

        function void expire_row(frame_record f, int y, realtime at, bit abnormal);
            if (y < f.rows && !f.row_expired[y]) begin
                f.row_expired[y] = 1'b1;
                f.row_expire_time[y] = at;
                f.row_abnormal[y] = abnormal;
            end
        endfunction

        function void cut_frame(frame_record f, realtime at);
            f.cut = 1'b1;
            for (int y = 0; y < f.rows; y++) begin
                expire_row(f, y, at, 1'b1);
            end
        endfunction

        function void line_error_at(frame_record f, realtime at);
            note($sformatf("frame %0d line %0d has %0d samples", f.index, f.line, f.column));
            f.line_error_seen = 1'b1;
            cut_frame(f, at);
            if (f.resolved) begin
                if (f.processed) begin
                    line_error = 1'b1;
                end else begin
                    line_error_maybe = 1'b1;
                end
            end
        endfunction

        function void line_end(frame_record f, realtime at);
            if (f.line < MB_SIZE * f.rows && f.line % MB_SIZE == MB_SIZE - 1) begin
                f.row_done[f.line / MB_SIZE] = 1'b1;
                f.row_done_time[f.line / MB_SIZE] = at;
            end
            if (f.line >= 19 && (f.line - 19) % MB_SIZE == 0) begin
                expire_row(f, (f.line - 19) / MB_SIZE, at, 1'b0);
            end
            f.line++;
            f.column = 0;
            if (f.line == MB_SIZE * f.rows) begin
                f.complete = 1'b1;
                if (f.resolved) begin
                    rules.frame_complete();
                end
            end
        endfunction

        function void start_of_frame(realtime at);
            frame_record f;
            history_t state;
            bit early;
            if (verbose > 1) begin
                $display("%0t scoreboard: start of frame at %0t", $realtime, at);
            end
            starts_seen++;
            if (current != null) begin
                if (!current.complete && !current.cut) begin
                    // mid-line start of frame: whether it counts as a line error is left open
                    if (current.column != 0) begin
                        current.line_error_uncertain = 1'b1;
                        line_error_maybe = 1'b1;
                    end
                    cut_frame(current, at);
                end
                // the last row may be skipped when the next frame starts within two line times of it
                early = current.complete && at < current.row_done_time[current.rows - 1] + 2.0 * line_time();
                for (int y = 0; y < current.rows; y++) begin
                    expire_row(current, y, at, !current.complete || early);
                end
                if (!current.options_built) begin
                    build_options(current);
                end
                if (pending == current) begin
                    resolve_without_writes(current);
                end
            end
            discarding = 1'b0;
            if (current != null) begin
                frame_period = at - current.start_time;
            end
            f = new(frame_number++, at);
            state = history_at(at);
            f.rows = state.update ? state.programmed.frame_rows : rules.in_force.frame_rows;
            f.writes_waiting = responses_pending > 0;
            f.previous_search = beat_frames.size() > 0 ? beat_frames[$] : null;
            f.previous_writer = null;
            for (int n = frames.size() - 1; n >= 0 && f.previous_writer == null; n--) begin
                if (live(frames[n]) && frames[n].resolved && frames[n].processed) begin
                    f.previous_writer = frames[n];
                end
            end
            frames.push_back(f);
            current = f;
            prune();
        endfunction

        function void on_sample(int data, bit user, bit last, realtime at);
            frame_record f;
            if (user) begin
                start_of_frame(at);
            end
            if (discarding || current == null) begin
                return;
            end
            f = current;
            if (f.cut) begin
                return;
            end
            if (f.line < MB_SIZE * f.rows) begin
                if (f.column < PICTURE_WIDTH) begin
                    f.pixels.set(f.column, f.line, data);
                end
                f.column++;
                if (f.column > PICTURE_WIDTH || (last && f.column != PICTURE_WIDTH)) begin
                    line_error_at(f, at);
                    return;
                end
                if (last) begin
                    line_end(f, at);
                end
            end else if (last) begin
                line_end(f, at);
            end
        endfunction

        // frame acceptance and configuration

        // null-safe tests: conditions on a handle are not short-circuited everywhere
        function bit live(frame_record f);
            if (f == null) begin
                return 1'b0;
            end
            return !f.abandoned;
        endfunction

        function bit unbuilt(frame_record f);
            if (f == null) begin
                return 1'b0;
            end
            return !f.options_built;
        endfunction

        function bit searched_late(frame_record previous, frame_record f);
            if (!live(previous)) begin
                return 1'b0;
            end
            return previous.search_done &&
                   previous.search_done_time > f.start_time + (SEARCH_WINDOW_CYCLES + 60) * core_period;
        endfunction

        // decimated rows of a frame that were finished, each of which must be written
        function int rows_finished(frame_record f);
            return f.line / 4 < 4 * f.rows ? f.line / 4 : 4 * f.rows;
        endfunction

        // finished rows of a processed frame not yet answered, or not yet claimed. Rows lost to a held
        // write channel are never answered, so that case is left to the acceptance window.
        function bit rows_open(frame_record writer, bit claimed = 1'b0);
            if (!live(writer) || rows_may_be_lost) begin
                return 1'b0;
            end
            if (!writer.resolved || !writer.processed) begin
                return 1'b0;
            end
            return (claimed ? writer.rows_claimed : writer.rows_answered) < rows_finished(writer);
        endfunction

        // the frame before answered its last row writes after the acceptance window, or not yet
        function bit writes_late(frame_record f, int cycles = SEARCH_WINDOW_CYCLES - 5);
            if (rows_open(f.previous_writer)) begin
                return 1'b1;
            end
            if (!live(f.previous_writer) || rows_may_be_lost) begin
                return 1'b0;
            end
            return f.previous_writer.answered_time > f.start_time + cycles * core_period;
        endfunction

        function realtime settle_time(frame_record f);
            frame_record previous;
            realtime ready;
            previous = f.previous_search;
            if (rows_open(f.previous_writer)) begin
                return f.start_time + SEARCH_WINDOW_CYCLES * core_period + LOAD_WINDOW;
            end
            ready = f.start_time;
            if (live(f.previous_writer) && f.previous_writer.answered_time > ready) begin
                ready = f.previous_writer.answered_time;
            end
            if (live(previous)) begin
                if (!previous.search_done) begin
                    return f.start_time + SEARCH_WINDOW_CYCLES * core_period + LOAD_WINDOW;
                end
                if (previous.search_done_time > ready) begin
                    ready = previous.search_done_time;
                end
            end
            return ready + LOAD_WINDOW;
        endfunction

        function bit option_processed(option_t option);
            return option.accepted && option.settings.enable;
        endfunction

        function bit option_reference(option_t option);
            return option_processed(option) && rules.last_accepted && rules.last_processed && rules.last_complete &&
                   rules.last_rows == option.settings.frame_rows;
        endfunction

        function bit [31:0] option_write_base(option_t option);
            return rules.buffer ? option.settings.dec_base1 : option.settings.dec_base0;
        endfunction

        function bit [31:0] option_read_base(option_t option);
            return rules.buffer ? option.settings.dec_base0 : option.settings.dec_base1;
        endfunction

        function void add_option(frame_record f, bit accepted, config_t settings);
            foreach (f.options[n]) begin
                if (f.options[n].accepted == accepted && estimator::config_same(f.options[n].settings, settings)) begin
                    return;
                end
            end
            f.options.push_back('{accepted: accepted, settings: settings});
        endfunction

        function void build_options(frame_record f);
            realtime window_start;
            frame_record previous;
            bit may_drop;
            int rows;
            history_t state;
            window_start = f.start_time - 40.0;
            previous = f.previous_search;
            may_drop = 1'b0;
            if (live(previous)) begin
                if (!previous.search_done ||
                    previous.search_done_time > f.start_time + (SEARCH_WINDOW_CYCLES - 5) * core_period) begin
                    may_drop = 1'b1;
                end
            end
            if (f.writes_waiting || writes_late(f)) begin
                may_drop = 1'b1;
            end
            state = history_at(window_start);
            add_option(f, 1'b1, state.update ? state.programmed : rules.in_force);
            foreach (history[n]) begin
                if (history[n].at > window_start && history[n].at <= $realtime) begin
                    add_option(f, 1'b1, history[n].update ? history[n].programmed : rules.in_force);
                end
            end
            if (may_drop) begin
                add_option(f, 1'b0, rules.in_force);
            end
            f.options_built = 1'b1;

            rows = f.options[0].settings.frame_rows;
            foreach (f.options[n]) begin
                if (f.options[n].settings.frame_rows != rows) begin
                    fail($sformatf("testbench: frame %0d could start with %0d or %0d rows", f.index, rows,
                                   f.options[n].settings.frame_rows));
                end
            end
            if (rows != f.rows) begin
                if (f.line >= MB_SIZE * (rows < f.rows ? rows : f.rows)) begin
                    fail($sformatf("testbench: frame %0d rows known too late", f.index));
                end
                f.rows = rows;
            end
            if (f.options.size() == 1) begin
                resolve(f, f.options[0]);
            end else begin
                pending = f;
                note($sformatf("frame %0d has %0d possible starts", f.index, f.options.size()));
            end
        endfunction

        function void resolve(frame_record f, option_t option);
            bit processed;
            bit has_reference;
            bit write_buffer;
            frame_record previous;
            rules.start_frame(option.accepted, option.settings, processed, has_reference, write_buffer);
            if (f.complete) begin
                rules.frame_complete();
            end
            f.resolved = 1'b1;
            f.accepted = option.accepted;
            f.settings = rules.in_force;
            f.processed = processed;
            f.has_reference = has_reference;
            f.write_buffer = write_buffer;
            f.write_base = write_buffer ? f.settings.dec_base1 : f.settings.dec_base0;
            f.read_base = write_buffer ? f.settings.dec_base0 : f.settings.dec_base1;
            if (pending == f) begin
                pending = null;
            end
            if (option.accepted && option.settings.enable) begin
                frame_count++;
            end
            if (f.line_error_seen) begin
                if (processed) begin
                    line_error = 1'b1;
                end else begin
                    line_error_maybe = 1'b1;
                end
            end
            previous = f.previous_search;
            if (!option.accepted) begin
                drop_count++;
                drops_total++;
                frame_dropped = 1'b1;
                if (!live(previous)) begin
                    if (!f.writes_waiting && !writes_late(f)) begin
                        fail($sformatf("frame %0d dropped with no search running", f.index));
                    end
                end else if (previous.search_done) begin
                    check_drop(previous, f);
                end else begin
                    previous.dropped_follower = f;
                end
            end else if (!loose && searched_late(previous, f)) begin
                fail($sformatf("frame %0d accepted although frame %0d searched until %0t", f.index, previous.index,
                               previous.search_done_time));
            end else if (!loose && writes_late(f, SEARCH_WINDOW_CYCLES + 60) && !rows_open(f.previous_writer)) begin
                fail($sformatf("frame %0d accepted although frame %0d wrote its rows until %0t", f.index,
                               f.previous_writer.index, f.previous_writer.answered_time));
            end
            if (processed) begin
                beat_frames.push_back(f);
                frame_buffer = write_buffer;
            end
            note($sformatf("frame %0d %s%s%s, %s, buffer %0d", f.index, option.accepted ? "accepted" : "dropped",
                           processed ? ", processed" : "", has_reference ? " with reference" : "",
                           estimator::config_text(f.settings), write_buffer));
        endfunction

        // a frame that starts while decimated writes wait for their responses may be dropped as well
        function void check_drop(frame_record previous, frame_record dropped);
            if (!dropped.writes_waiting && !writes_late(dropped, SEARCH_WINDOW_CYCLES) &&
                previous.search_done_time <= dropped.start_time + SEARCH_WINDOW_CYCLES * core_period) begin
                fail($sformatf("frame %0d dropped although frame %0d finished its search at %0t", dropped.index,
                               previous.index, previous.search_done_time));
            end
        endfunction

        function void resolve_without_writes(frame_record f);
            option_t chosen[$];
            foreach (f.options[n]) begin
                if (!option_processed(f.options[n])) begin
                    chosen.push_back(f.options[n]);
                end
            end
            if (chosen.size() != 1) begin
                fail($sformatf("testbench: frame %0d start cannot be told from what was seen", f.index));
                chosen.push_back(f.options[0]);
            end
            resolve(f, chosen[0]);
        endfunction

        function bit resolve_by_write(frame_record f, bit [31:0] address);
            option_t chosen[$];
            foreach (f.options[n]) begin
                if (option_processed(f.options[n]) &&
                    buffer_row(address, option_write_base(f.options[n]), f.rows) >= 0) begin
                    chosen.push_back(f.options[n]);
                end
            end
            if (chosen.size() == 0) begin
                return 1'b0;
            end
            if (chosen.size() > 1) begin
                fail($sformatf("testbench: frame %0d configuration cannot be told from write %h", f.index, address));
            end
            resolve(f, chosen[0]);
            return 1'b1;
        endfunction

        function void resolve_by_beat(frame_record f);
            option_t chosen[$];
            foreach (f.options[n]) begin
                if (option_processed(f.options[n])) begin
                    chosen.push_back(f.options[n]);
                end
            end
            if (chosen.size() == 0) begin
                return;
            end
            if (chosen.size() > 1) begin
                fail($sformatf("testbench: frame %0d configuration cannot be told from its beats", f.index));
            end
            resolve(f, chosen[0]);
        endfunction

        // keep a few frames for late writes
        function void prune();
            while (frames.size() > 5) begin
                frame_record oldest;
                bit searching;
                oldest = frames[0];
                searching = 1'b0;
                foreach (beat_frames[n]) begin
                    if (beat_frames[n] == oldest) begin
                        searching = 1'b1;
                    end
                end
                if (searching || oldest == current || oldest == pending) begin
                    break;
                end
                finish_writes(oldest);
                void'(frames.pop_front());
            end
        endfunction

        // with rows lost to a held write channel, only their order is checked as they are written
        function void finish_writes(frame_record f);
            if (!f.resolved || !f.processed || f.abandoned || rows_may_be_lost) begin
                return;
            end
            for (int j = 0; j < 4 * f.rows; j++) begin
                if (f.line > 4 * j + 3 && !f.row_written[j]) begin
                    fail($sformatf("frame %0d decimated row %0d never written", f.index, j));
                end
            end
        endfunction

        // expected beats

        function decimated reference_decimated(frame_record f);
            decimated result;
            result = new(4 * f.rows);
            for (int j = 0; j < 4 * f.rows; j++) begin
                for (int beat = 0; beat < DECIMATED_BEATS; beat++) begin
                    bit [31:0] address;
                    bit [63:0] data;
                    address = f.read_base + 32'(DECIMATED_SLOT * j + 8 * beat);
                    data = f.decimated_capture.exists(address) ? f.decimated_capture[address] : store.read_word(address);
                    for (int n = 0; n < 8; n++) begin
                        result.set(8 * beat + n, j, int'(data[8 * n +: 8]));
                    end
                end
            end
            return result;
        endfunction

        // a macroblock can be searched once column 16x + 15 of its last line is in
        function bit mb_ready(frame_record f, int x, int y);
            return f.line > MB_SIZE * y + MB_SIZE - 1 ||
                   (f.line == MB_SIZE * y + MB_SIZE - 1 && f.column >= MB_SIZE * x + MB_SIZE);
        endfunction

        function void prepare_mb(frame_record f, int x, int y);
            int u;
            int v;
            int k;
            beat_t beat;
            read_list_t patch;
            bit error;
            if (!f.prepared) begin
                f.current_decimated = new(4 * f.rows);
                f.reference = store.load_picture(f.settings.ref_base, f.settings.ref_stride, MB_SIZE * f.rows);
                f.prepared = 1'b1;
            end
            // the reference reader has loaded what row y needs before its first search
            if (!f.reference_rows.exists(y)) begin
                f.reference_rows[y] = reference_decimated(f);
            end
            for (int b = 0; b < 4; b++) begin
                for (int a = 0; a < 4; a++) begin
                    f.current_decimated.set(4 * x + a, 4 * y + b, estimator::decimate_pixel(f.pixels, 4 * x + a, 4 * y + b));
                end
            end
            estimator::coarse_search(f.current_decimated, f.reference_rows[y], x, y, f.rows, u, v);
            beat = estimator::refine(f.pixels, f.reference, x, y, u, v, f.rows);
            patch = estimator::patch_reads(x, y, u, v, f.rows, f.settings.ref_base, f.settings.ref_stride);
            error = 1'b0;
            foreach (patch[n]) begin
                longint key;
                for (int b = 0; b < patch[n].beats; b++) begin
                    bit [1:0] response;
                    response = store.read_response_of(patch[n].address + 32'(8 * b));
                    if (response == RESP_SLVERR || response == RESP_DECERR) begin
                        error = 1'b1;
                    end
                end
                key = read_key(patch[n].address, patch[n].beats);
                f.expected_reads[key] = f.expected_reads.exists(key) ? f.expected_reads[key] + 1 : 1;
            end
            if (error) begin
                beat.read_error = 1'b1;
            end
            k = y * MB_COLUMNS + x;
            f.expected[k] = estimator::beat_pack(beat);
            f.mb_reads[k] = patch;
        endfunction

        // A decimated row that is not written is not kept for the coarse search either, so with rows lost
        // the coarse vector may differ from the model's. The beat must still be the exact refinement
        // around a coarse vector in range whose patch lines were all read.
        function bit other_coarse(frame_record f, int x, int y, bit [31:0] data);
            int mv_x;
            int mv_y;
            int k;
            k = y * MB_COLUMNS + x;
            mv_x = int'(signed'(data[22:16]));
            mv_y = int'(signed'(data[28:23]));
            if (data[31:29] != 3'b000) begin
                return 1'b0;
            end
            for (int v = -COARSE_RANGE_Y; v <= COARSE_RANGE_Y; v++) begin
                for (int u = -COARSE_RANGE_X; u <= COARSE_RANGE_X; u++) begin
                    beat_t beat;
                    read_list_t patch;
                    bit observed;
                    if (mv_x - 4 * u > REFINE_RANGE || 4 * u - mv_x > REFINE_RANGE || mv_y - 4 * v > REFINE_RANGE ||
                        4 * v - mv_y > REFINE_RANGE) begin
                        continue;
                    end
                    if (4 * x + u < 0 || 4 * x + u > DECIMATED_WIDTH - 4 || 4 * y + v < 0 || 4 * y + v > 4 * f.rows - 4) begin
                        continue;
                    end
                    beat = estimator::refine(f.pixels, f.reference, x, y, u, v, f.rows);
                    if (estimator::beat_pack(beat) != data) begin
                        continue;
                    end
                    patch = estimator::patch_reads(x, y, u, v, f.rows, f.settings.ref_base, f.settings.ref_stride);
                    // every line of the patch read and not yet claimed by an earlier macroblock
                    foreach (f.mb_reads[k][n]) begin
                        f.expected_reads[read_key(f.mb_reads[k][n].address, f.mb_reads[k][n].beats)]--;
                    end
                    foreach (patch[n]) begin
                        longint key;
                        key = read_key(patch[n].address, patch[n].beats);
                        f.expected_reads[key] = f.expected_reads.exists(key) ? f.expected_reads[key] + 1 : 1;
                    end
                    observed = 1'b1;
                    foreach (patch[n]) begin
                        longint key;
                        key = read_key(patch[n].address, patch[n].beats);
                        if (!f.observed_reads.exists(key) || f.observed_reads[key] < f.expected_reads[key]) begin
                            observed = 1'b0;
                        end
                    end
                    if (!observed) begin
                        foreach (patch[n]) begin
                            f.expected_reads[read_key(patch[n].address, patch[n].beats)]--;
                        end
                        foreach (f.mb_reads[k][n]) begin
                            f.expected_reads[read_key(f.mb_reads[k][n].address, f.mb_reads[k][n].beats)]++;
                        end
                        continue;
                    end
                    f.mb_reads[k] = patch;
                    f.expected[k] = data;
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        function bit reads_seen(frame_record f, int k);
            foreach (f.mb_reads[k][n]) begin
                longint key;
                key = read_key(f.mb_reads[k][n].address, f.mb_reads[k][n].beats);
                if (!f.observed_reads.exists(key) || f.observed_reads[key] < f.expected_reads[key]) begin
                    return 1'b0;
                end
            end
            return 1'b1;
        endfunction

        function bit skip_allowed(frame_record f, int y, realtime at);
            if (!f.row_expired[y] || f.row_expire_time[y] >= at) begin
                return 1'b0;
            end
            return loose || f.row_abnormal[y];
        endfunction

        function void search_finished(frame_record f, realtime at);
            f.search_done = 1'b1;
            last_searched = f;
            f.search_done_time = at;
            void'(beat_frames.pop_front());
            if (f.dropped_follower != null) begin
                check_drop(f, f.dropped_follower);
            end
            if (f.has_reference) begin
                for (int k = 0; k < MB_COLUMNS * f.rows; k++) begin
                    if (mb_ready(f, k % MB_COLUMNS, k / MB_COLUMNS) && !f.expected.exists(k)) begin
                        prepare_mb(f, k % MB_COLUMNS, k / MB_COLUMNS);
                    end
                end
                foreach (f.observed_reads[key]) begin
                    int allowed;
                    allowed = f.expected_reads.exists(key) ? f.expected_reads[key] : 0;
                    if (f.observed_reads[key] > allowed) begin
                        fail($sformatf("frame %0d read %h (%0d beats) %0d times, expected at most %0d", f.index,
                                       32'(key >> 4), key & 15, f.observed_reads[key], allowed));
                    end
                end
                foreach (f.required_reads[key]) begin
                    int seen;
                    seen = f.observed_reads.exists(key) ? f.observed_reads[key] : 0;
                    if (seen < f.required_reads[key]) begin
                        fail($sformatf("frame %0d read %h (%0d beats) %0d times, searched macroblocks need %0d",
                                       f.index, 32'(key >> 4), key & 15, seen, f.required_reads[key]));
                    end
                end
            end
            note($sformatf("frame %0d searched: %0d beats, %0d skipped, %0d read errors", f.index, f.beats,
                           f.skipped_beats, f.error_beats));
        endfunction

        function void on_beat(bit [31:0] data, bit user, bit last, realtime at);
            frame_record f;
            int k;
            int x;
            int y;
            string place;
            bit [31:0] expected;
            beats_seen++;
            if (verbose > 2) begin
                $display("%0t beat %h", at, data);
            end
            if (beat_frames.size() == 0 && pending != null) begin
                resolve_by_beat(pending);
            end
            if (beat_frames.size() == 0) begin
                fail($sformatf("beat %h (%s) with no frame to search", data, estimator::beat_text(data)));
                return;
            end
            f = beat_frames[0];
            k = f.beats;
            x = k % MB_COLUMNS;
            y = k / MB_COLUMNS;
            place = $sformatf("frame %0d macroblock (%0d,%0d)", f.index, x, y);
            if (user != (k == 0)) begin
                fail($sformatf("%s: mv_tuser %0d", place, user));
            end
            if (last != (x == MB_COLUMNS - 1)) begin
                fail($sformatf("%s: mv_tlast %0d", place, last));
            end
            if (data[31:29] != 3'b000 && (data[28:0] != '0 || $countones(data[31:29]) > 1)) begin
                fail($sformatf("%s: flag beat %h has other bits set", place, data));
            end
            if (data[30]) begin
                if (!skip_allowed(f, y, at)) begin
                    fail($sformatf("%s: skipped, but its row %s", place,
                                   f.row_expired[y] && f.row_expire_time[y] < at ?
                                   "expired with the fabric and consumer never stalling" : "had not expired"));
                end
                f.row_skipping[y] = 1'b1;
                f.skipped_beats++;
                skip_count++;
                skips_total++;
                row_skipped = 1'b1;
            end else begin
                if (f.row_skipping[y]) begin
                    fail($sformatf("%s: %s after a skipped beat of the same row", place, estimator::beat_text(data)));
                end
                if (!f.has_reference) begin
                    expected = 32'h2000_0000;
                end else if (!mb_ready(f, x, y)) begin
                    expected = 32'h4000_0000;
                end else begin
                    if (!f.expected.exists(k)) begin
                        prepare_mb(f, x, y);
                    end
                    expected = f.expected[k];
                end
                if (rows_may_be_lost && f.has_reference && mb_ready(f, x, y) && expected[31:29] == 3'b000 &&
                    (data != expected || !reads_seen(f, k)) && other_coarse(f, x, y, data)) begin
                    expected = data;
                end
                if (data != expected) begin
                    fail($sformatf("%s: seen %s, expected %s", place, estimator::beat_text(data), estimator::beat_text(expected)));
                end
                if (f.has_reference && f.expected.exists(k)) begin
                    read_list_t patch;
                    patch = f.mb_reads[k];
                    foreach (patch[n]) begin
                        longint key;
                        key = read_key(patch[n].address, patch[n].beats);
                        f.required_reads[key] = f.required_reads.exists(key) ? f.required_reads[key] + 1 : 1;
                    end
                end
                if (data[31]) begin
                    f.error_beats++;
                end
            end

            if (x > 0) begin
                int interval;
                interval = int'((at - f.last_beat_time) / core_period + 0.5);
                if (interval > mb_interval_max) begin
                    mb_interval_max = interval;
                    mb_interval_place = $sformatf("%s at %0t", place, at);
                end
                if (verbose > 1) begin
                    $display("interval %0d %s", interval, place);
                end
            end
            if (x == MB_COLUMNS - 1 && f.row_done[y]) begin
                int latency;
                latency = int'($ceil((at - f.row_done_time[y]) / core_period - 0.001));
                if (latency > row_latency_max) begin
                    row_latency_max = latency;
                    row_latency_place = $sformatf("frame %0d row %0d at %0t", f.index, y, at);
                end
                rows_measured++;
            end
            f.last_beat_time = at;
            f.beats++;
            if (f.beats == MB_COLUMNS * f.rows) begin
                search_finished(f, at);
            end
        endfunction

        // fabric reads and writes

        function frame_record find_decimated_reader(bit [31:0] address);
            foreach (beat_frames[n]) begin
                if (beat_frames[n].has_reference && buffer_row(address, beat_frames[n].read_base, beat_frames[n].rows) >= 0) begin
                    return beat_frames[n];
                end
            end
            if (unbuilt(current)) begin
                // the block already reads for it, so its configuration load is behind
                build_options(current);
                if (current.resolved && current.has_reference &&
                    buffer_row(address, current.read_base, current.rows) >= 0) begin
                    return current;
                end
            end
            if (pending != null) begin
                foreach (pending.options[n]) begin
                    if (option_reference(pending.options[n]) &&
                        buffer_row(address, option_read_base(pending.options[n]), pending.rows) >= 0) begin
                        return pending;
                    end
                end
            end
            return null;
        endfunction

        function bit patch_inside(frame_record f, bit [31:0] address, int beats);
            bit [31:0] offset;
            int line;
            int column;
            offset = address - f.settings.ref_base;
            line = f.settings.ref_stride == 0 ? 0 : int'(offset / f.settings.ref_stride);
            column = f.settings.ref_stride == 0 ? int'(offset) : int'(offset % f.settings.ref_stride);
            return address >= f.settings.ref_base && line < MB_SIZE * f.rows && column + 8 * beats <= PICTURE_WIDTH;
        endfunction

        // A skipped macroblock's patch may still be read after its frame's search has finished, but only
        // its own lines and only ahead of every read of a later frame, since patches are read in order.
        function frame_record find_patch_reader(bit [31:0] address, int beats);
            longint key;
            frame_record oldest;
            key = read_key(address, beats);
            if (live(last_searched)) begin
                if (last_searched.has_reference && last_searched.expected_reads.exists(key) &&
                    (!last_searched.observed_reads.exists(key) ||
                     last_searched.observed_reads[key] < last_searched.expected_reads[key])) begin
                    return last_searched;
                end
            end
            oldest = null;
            foreach (beat_frames[n]) begin
                if (beat_frames[n].has_reference) begin
                    if (oldest == null) begin
                        oldest = beat_frames[n];
                    end
                    if (patch_inside(beat_frames[n], address, beats)) begin
                        last_searched = null;
                        return beat_frames[n];
                    end
                end
            end
            if (oldest == null && live(last_searched)) begin
                if (last_searched.has_reference) begin
                    oldest = last_searched;
                end
            end
            if (oldest != null) begin
                fail($sformatf("frame %0d read %h (%0d beats) outside its reference frame at %h stride %0d",
                               oldest.index, address, beats, oldest.settings.ref_base, oldest.settings.ref_stride));
            end
            return oldest;
        endfunction

        function void on_read_address(bit [31:0] address, int beats);
            read_burst_t burst;
            burst.address = address;
            burst.beats = beats;
            burst.received = 0;
            if (verbose > 2) begin
                $display("%0t read %h %0d", $realtime, address, beats);
            end
            if (beats == DECIMATED_BEATS) begin
                burst.kind = READ_DECIMATED;
                burst.frame = find_decimated_reader(address);
                if (burst.frame == null) begin
                    fail($sformatf("decimated read %h outside the read buffer of every frame with a reference", address));
                end
            end else begin
                burst.kind = READ_PATCH;
                if (beats > 4) begin
                    fail($sformatf("read %h of %0d beats is neither a patch line nor a decimated row", address, beats));
                end
                burst.frame = find_patch_reader(address, beats);
                if (burst.frame == null) begin
                    fail($sformatf("reference read %h with no frame searching", address));
                end else begin
                    longint key;
                    key = read_key(address, beats);
                    burst.frame.observed_reads[key] = burst.frame.observed_reads.exists(key) ? burst.frame.observed_reads[key] + 1 : 1;
                end
            end
            reads.push_back(burst);
        endfunction

        function void on_read_data(bit [63:0] data, bit [1:0] response, bit last);
            read_burst_t burst;
            if (reads.size() == 0) begin
                fail("read data with no read outstanding");
                return;
            end
            burst = reads[0];
            if (response != RESP_OKAY) begin
                error_count++;
                error_beats_total++;
                axi_error = 1'b1;
            end
            if (burst.kind == READ_DECIMATED && burst.frame != null) begin
                burst.frame.decimated_capture[burst.address + 32'(8 * burst.received)] = data;
            end
            burst.received++;
            if (last != (burst.received == burst.beats)) begin
                fail("rlast out of place");
            end
            if (burst.received == burst.beats) begin
                void'(reads.pop_front());
            end else begin
                reads[0] = burst;
            end
        endfunction

        // the newest processed frame on that buffer owns a write: an older one has finished writing by then
        function bit claim_row(bit [31:0] address, output frame_record frame, output int row);
            frame = null;
            row = -1;
            for (int n = frames.size() - 1; n >= 0; n--) begin
                frame_record f;
                int j;
                f = frames[n];
                if (f.resolved && f.processed && !f.abandoned) begin
                    j = buffer_row(address, f.write_base, f.rows);
                    if (j >= 0) begin
                        if (f.row_claimed[j]) begin
                            fail($sformatf("frame %0d decimated row %0d written twice", f.index, j));
                        end else if (j != f.rows_claimed) begin
                            fail($sformatf("frame %0d decimated row %0d written after %0d rows", f.index, j,
                                           f.rows_claimed));
                        end
                        f.rows_claimed++;
                        frame = f;
                        row = j;
                        f.row_claimed[j] = 1'b1;
                        return 1'b1;
                    end
                end
            end
            return 1'b0;
        endfunction

        function void on_write_address(bit [31:0] address, int beats);
            write_burst_t burst;
            frame_record candidate;
            burst.address = address;
            burst.beats = beats;
            burst.frame = null;
            burst.row = -1;
            if (beats != DECIMATED_BEATS) begin
                fail($sformatf("write %h of %0d beats", address, beats));
            end
            responses_pending++;
            // a frame still open between configurations settles on the first write that fits it, unless
            // the frame before has finished rows still to write, which come first
            if (unbuilt(current) && !rows_open(current.previous_writer, 1'b1)) begin
                build_options(current);
            end
            candidate = pending;
            if (candidate != null) begin
                void'(resolve_by_write(candidate, address));
            end
            if (!claim_row(address, burst.frame, burst.row)) begin
                fail($sformatf("decimated write %h matches no row of a processed frame", address));
            end
            response_frames.push_back(burst.frame);
            writes.push_back(burst);
            drain_writes();
        endfunction

        function void check_row(write_burst_t burst);
            frame_record f;
            int j;
            f = burst.frame;
            j = burst.row;
            f.row_written[j] = 1'b1;
            if (f.line <= 4 * j + 3) begin
                if (!f.cut) begin
                    fail($sformatf("frame %0d decimated row %0d written before its lines arrived", f.index, j));
                end
                return;
            end
            for (int i = 0; i < DECIMATED_WIDTH; i++) begin
                int seen;
                int expected;
                seen = int'(burst.data[i / 8][8 * (i % 8) +: 8]);
                expected = estimator::decimate_pixel(f.pixels, i, j);
                if (seen != expected) begin
                    fail($sformatf("frame %0d decimated row %0d pixel %0d: seen %0d, expected %0d", f.index, j, i,
                                   seen, expected));
                    break;
                end
            end
        endfunction

        function void on_write_data(bit [63:0] data, bit last);
            write_beats.push_back(data);
            drain_writes();
        endfunction

        // data may be taken ahead of its address
        function void drain_writes();
            while (writes.size() > 0 && write_beats.size() > 0) begin
                write_burst_t burst;
                burst = writes[0];
                burst.data.push_back(write_beats.pop_front());
                if (burst.data.size() == burst.beats) begin
                    if (burst.frame != null) begin
                        check_row(burst);
                    end
                    void'(writes.pop_front());
                end else begin
                    writes[0] = burst;
                end
            end
        endfunction

        // resets

        function void core_reset();
            foreach (frames[n]) begin
                frames[n].abandoned = 1'b1;
            end
            frames.delete();
            beat_frames.delete();
            current = null;
            pending = null;
            last_searched = null;
            discarding = 1'b1;
            reads.delete();
            writes.delete();
            write_beats.delete();
            responses_pending = 0;
            response_frames.delete();
            clear_counts();
            clear_sticky();
            rules.core_reset();
            frame_buffer = 1'b0;
        endfunction




        // pixel port


        // core ports


        // register port

        function bit [31:0] expected_read_only(bit [7:0] address, output bit [31:0] care);
            bit busy;
            care = 32'hFFFF_FFFF;
            case (address)
                REG_STATUS: begin
                    busy = busy_expected;
                    care = status_care;
                    if (line_error_maybe && !line_error) begin
                        care[11] = 1'b0;
                    end
                    return {20'b0, line_error, frame_dropped, row_skipped, axi_error, 5'b0, core_in_reset,
                            frame_buffer, busy};
                end
                REG_FRAME_COUNT: return 32'(frame_count & 16'hFFFF);
                REG_DROP_COUNT: return 32'(drop_count & 16'hFFFF);
                REG_SKIP_COUNT: return 32'(skip_count & 16'hFFFF);
                REG_ERROR_COUNT: return 32'(error_count & 16'hFFFF);
                default: return '0;
            endcase
        endfunction

        function void apply_command(bit [1:0] command, realtime at);
            if (core_in_reset || core_high_cycles < 8) begin
                note("command while the core is in reset");
                return;
            end
            if (command[0]) begin
                clear_sticky();
            end
            if (command[1]) begin
                clear_counts();
            end
        endfunction


        function void pixel_reset(realtime at);
            pixel_reset_time = at;
            if (current != null) begin
                if (!current.complete && !current.cut) begin
                    cut_frame(current, at);
                end
                for (int y = 0; y < current.rows; y++) begin
                    expire_row(current, y, at, 1'b1);
                end
            end
            discarding = 1'b1;
        endfunction

        function void register_reset(realtime at);
            registers.reset();
            record_registers(at);
            lite_address_done = 1'b0;
            lite_data_done = 1'b0;
            lite_write_expected.delete();
            lite_read_response.delete();
            lite_read_data.delete();
            lite_read_address.delete();
            lite_read_only.delete();
        endfunction

        // frame starts waiting on time
        function void tick();
            if (unbuilt(current) && $realtime >= settle_time(current)) begin
                build_options(current);
            end
            if (pending != null) begin
                if ($realtime > pending.start_time + 6.0 * line_time()) begin
                    resolve_without_writes(pending);
                end
            end
        endfunction

        function void on_write_response(bit [1:0] response);
            frame_record writer;
            responses_pending--;
            writer = response_frames.size() > 0 ? response_frames.pop_front() : null;
            if (writer != null) begin
                writer.rows_answered++;
                writer.answered_time = $realtime;
            end
            if (response != RESP_OKAY) begin
                error_count++;
                error_beats_total++;
                axi_error = 1'b1;
            end
        endfunction

        // register port: a read accepted with a write returns the value before the write
        function void register_read_address(bit [7:0] address);
            bit [31:0] data;
            bit read_only;
            lite_read_accepted_now = 1'b1;
            lite_read_response.push_back(registers.read(address, data, read_only));
            lite_read_data.push_back(data);
            lite_read_address.push_back(address);
            lite_read_only.push_back(read_only);
        endfunction

        function void register_write_address(bit [7:0] address);
            if (lite_address_done) begin
                fail("a second write address accepted before the write completed");
            end
            lite_address_done = 1'b1;
            lite_address = address;
        endfunction

        function void register_write_data(bit [31:0] data, bit [3:0] strobe);
            if (lite_data_done) begin
                fail("a second write data accepted before the write completed");
            end
            lite_data_done = 1'b1;
            lite_data = data;
            lite_strobe = strobe;
        endfunction

        function void register_write_commit(realtime at);
            bit [1:0] command;
            if (!(lite_address_done && lite_data_done)) begin
                return;
            end
            if (lite_read_accepted_now) begin
                same_cycle_accesses++;
            end
            lite_write_expected.push_back(registers.write(lite_address, lite_data, lite_strobe, command));
            record_registers(at);
            if (command != 2'b00) begin
                apply_command(command, at);
            end
            lite_address_done = 1'b0;
            lite_data_done = 1'b0;
        endfunction

        function void register_write_response(bit [1:0] response);
            bit [1:0] expected;
            if (lite_write_expected.size() == 0) begin
                fail("register write response without a write");
                return;
            end
            expected = lite_write_expected.pop_front();
            if (response != expected) begin
                fail($sformatf("register write response %0d, expected %0d", response, expected));
            end
        endfunction

        function void register_read_data(bit [1:0] response, bit [31:0] value);
            bit [1:0] expected_response;
            bit [31:0] data;
            bit [7:0] address;
            bit read_only;
            if (lite_read_response.size() == 0) begin
                fail("register read data without a read");
                return;
            end
            expected_response = lite_read_response.pop_front();
            data = lite_read_data.pop_front();
            address = lite_read_address.pop_front();
            read_only = lite_read_only.pop_front();
            if (response != expected_response) begin
                fail($sformatf("register read %h response %0d, expected %0d", address, response, expected_response));
            end else if (read_only) begin
                if (audit) begin
                    bit [31:0] care;
                    data = expected_read_only(address, care);
                    if ((value & care) != (data & care)) begin
                        fail($sformatf("register %h reads %h, expected %h (bits %h)", address, value, data, care));
                    end
                end
            end else if (response != RESP_SLVERR && value != data) begin
                fail($sformatf("register %h reads %h, expected %h", address, value, data));
            end
        endfunction

        function void final_check();
            foreach (beat_frames[n]) begin
                fail($sformatf("frame %0d sent %0d of its %0d beats", beat_frames[n].index, beat_frames[n].beats,
                               MB_COLUMNS * beat_frames[n].rows));
            end
            if (pending != null) begin
                fail($sformatf("frame %0d start never resolved", pending.index));
            end
            foreach (frames[n]) begin
                finish_writes(frames[n]);
            end
            if (reads.size() != 0 || writes.size() != 0 || write_beats.size() != 0) begin
                fail($sformatf("%0d reads and %0d writes still open at the end", reads.size(), writes.size()));
            end
        endfunction
    endclass

    board state = new();

    // reset timing
    int core_low_edges = 0;
    int pixel_ready_edges = 0;
    int core_high_cycles = 0;
    realtime pixel_release_time = 0.0;
    realtime pixel_edge_time = 0.0;
    int pixel_release_edges = 0;
    bit pixel_release_timed = 1'b0;

    always @(negedge core_rst_n) begin
        state.core_reset();
    end

    always @(negedge pix_rst_n) begin
        state.pixel_reset($realtime);
    end

    always @(negedge reg_rst_n) begin
        state.register_reset($realtime);
    end

    // edges are counted at the falling edge by time, so an edge at the release counts whatever the order
    always @(posedge pix_rst_n) begin
        pixel_release_time = $realtime;
        pixel_release_edges = 0;
        pixel_release_timed = core_rst_n && !test_mode && $realtime > SETTLE_TIME;
    end

    // pixel port
    always @(posedge pix_clk) begin
        core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
        pixel_ready_edges <= core_rst_n && pix_rst_n ? pixel_ready_edges + 1 : 0;
        pixel_edge_time = $realtime;
    end

    // pix_tready rise after a pixel reset
    always @(negedge pix_clk) begin
        if (pixel_release_timed && pix_rst_n && pixel_edge_time >= pixel_release_time) begin
            pixel_release_edges++;
            if (!core_rst_n || test_mode) begin
                pixel_release_timed = 1'b0;
            end else if (pixel_release_edges < PIXEL_READY_EDGE && pix_tready) begin
                state.fail($sformatf("pix_tready high at pixel clock edge %0d after the pixel reset, before edge %0d",
                                     pixel_release_edges, PIXEL_READY_EDGE));
                pixel_release_timed = 1'b0;
            end else if (pixel_release_edges > PIXEL_READY_EDGE) begin
                if (!pix_tready) begin
                    state.fail($sformatf("pix_tready still low at pixel clock edge %0d after the pixel reset",
                                         pixel_release_edges));
                end
                pixel_release_timed = 1'b0;
            end
        end
    end

    always @(negedge pix_clk) begin
        if (!pix_rst_n && $realtime > SETTLE_TIME && $realtime - state.pixel_reset_time > 1.0 && pix_tready) begin
            state.fail($sformatf("pix_tready high in pixel reset, %0t after it was asserted", $realtime - state.pixel_reset_time));
        end
        if (!core_rst_n && $realtime > SETTLE_TIME && core_low_edges >= 3 && pix_tready) begin
            // counted edges start after the assertion
            state.fail("pix_tready high three pixel clocks into core reset");
        end
        if (core_rst_n && pix_rst_n && pixel_ready_edges >= 12 && !pix_tready) begin
            state.fail("pix_tready low out of reset");
        end
        if (pix_rst_n && pix_tvalid && pix_tready) begin
            state.on_sample(int'(pix_tdata), pix_tuser, pix_tlast, $realtime + state.pix_period / 2);
        end
    end

    // core ports, as presented at the coming rising edge
    always @(posedge core_clk) begin
        core_high_cycles <= core_rst_n ? core_high_cycles + 1 : 0;
    end

    always @(negedge core_clk) begin
        state.core_in_reset = !core_rst_n;
        state.core_high_cycles = core_high_cycles;
        if (!core_rst_n && $realtime > SETTLE_TIME) begin
            if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || mv_tvalid) begin
                state.fail("a core valid is high in core reset");
            end
            if (m_axi_rready || m_axi_bready) begin
                state.fail("a core ready is high in core reset");
            end
        end else if (core_rst_n) begin
            if (core_high_cycles >= 4 && !m_axi_bready) begin
                state.fail("m_axi_bready low out of reset");
            end
            state.tick();
            if (m_axi_arvalid && m_axi_arready) begin
                state.on_read_address(m_axi_araddr, int'(m_axi_arlen) + 1);
            end
            if (m_axi_rvalid && m_axi_rready) begin
                state.on_read_data(m_axi_rdata, m_axi_rresp, m_axi_rlast);
            end
            if (m_axi_rvalid && !m_axi_rready && state.verbose > 2) begin
                $display("%0t read data held", $realtime);
            end
            if (m_axi_awvalid && m_axi_awready) begin
                state.on_write_address(m_axi_awaddr, int'(m_axi_awlen) + 1);
            end
            if (m_axi_wvalid && m_axi_wready) begin
                state.on_write_data(m_axi_wdata, m_axi_wlast);
            end
            if (m_axi_bvalid && m_axi_bready) begin
                state.on_write_response(m_axi_bresp);
            end
            if (mv_tvalid && mv_tready) begin
                state.on_beat(mv_tdata, mv_tuser, mv_tlast, $realtime + state.core_period / 2);
            end
        end
    end

    // register port, sampled between its rising edges
    always @(negedge reg_clk) begin
        if (!reg_rst_n && $realtime > SETTLE_TIME) begin
            if (s_axil_awready || s_axil_wready || s_axil_arready) begin
                state.fail("a register port ready is high in register reset");
            end
            if (s_axil_bvalid || s_axil_rvalid) begin
                state.fail("a register port valid is high in register reset");
            end
        end else if (reg_rst_n) begin
            state.lite_read_accepted_now = 1'b0;
            if (s_axil_arvalid && s_axil_arready) begin
                state.register_read_address(s_axil_araddr);
            end
            if (s_axil_awvalid && s_axil_awready) begin
                state.register_write_address(s_axil_awaddr);
            end
            if (s_axil_wvalid && s_axil_wready) begin
                state.register_write_data(s_axil_wdata, s_axil_wstrb);
            end
            state.register_write_commit($realtime + state.core_period);
            if (s_axil_bvalid && s_axil_bready) begin
                state.register_write_response(s_axil_bresp);
            end
            if (s_axil_rvalid && s_axil_rready) begin
                state.register_read_data(s_axil_rresp, s_axil_rdata);
            end
        end
    end

endmodule
