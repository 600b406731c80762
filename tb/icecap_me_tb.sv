module icecap_me_tb;
    import icecap_me_model::*;

    localparam bit [31:0] REFERENCE_AREA = 32'h0100_0000;
    localparam bit [31:0] DECIMATED_AREA = 32'h0400_0000;
    localparam realtime PIX_PERIOD = 39.68;
    localparam realtime CORE_RESET_MINIMUM = 159.0;
    localparam realtime PIX_RESET_MINIMUM = 159.0;
    localparam realtime REG_RESET_MINIMUM = 107.0;
    localparam int ROW_LATENCY_LIMIT = 4762;
    localparam int MB_INTERVAL_LIMIT = 100;
    localparam int BLANK_LINES = 3;
    // Held patch line b is let through b - RING_LOAD_LEAD core cycles after the sample at column 627
    // of the new frame's line b. The ring load it allows then comes 10 to 23 cycles after the write of
    // that sample's group, so it meets the write of the group of column 631 or 635 to the same word.
    localparam int RING_LOAD_LEAD = 28;

    realtime core_period = 13.33;
    realtime watchdog = 20.0e6;
    realtime watchdog_override = 0.0;
    string   test_name = "workload";
    int      local_errors = 0;

    // clocks and resets
    logic        core_clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        pix_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        pix_rst_n = 1'b1;

    // An edge, not a level, clears the flops before the first clock edge, so
    // assertions never see the random start state.
    initial begin
        #0.001;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        pix_rst_n = 1'b0;
    end

    // pixel input
    logic [7:0]  pix_tdata;
    logic        pix_tvalid;
    logic        pix_tready;
    logic        pix_tuser;
    logic        pix_tlast;

    // vector stream
    logic [31:0] mv_tdata;
    logic        mv_tvalid;
    logic        mv_tready;
    logic        mv_tuser;
    logic        mv_tlast;

    // axi4 master
    logic [31:0] m_axi_araddr;
    logic [7:0]  m_axi_arlen;
    logic        m_axi_arvalid;
    logic        m_axi_arready;
    logic [63:0] m_axi_rdata;
    logic [1:0]  m_axi_rresp;
    logic        m_axi_rlast;
    logic        m_axi_rvalid;
    logic        m_axi_rready;
    logic [31:0] m_axi_awaddr;
    logic [7:0]  m_axi_awlen;
    logic        m_axi_awvalid;
    logic        m_axi_awready;
    logic [63:0] m_axi_wdata;
    logic        m_axi_wlast;
    logic        m_axi_wvalid;
    logic        m_axi_wready;
    logic [1:0]  m_axi_bresp;
    logic        m_axi_bvalid;
    logic        m_axi_bready;

    // axi4-lite slave
    logic [7:0]  s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [7:0]  s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;

    // test
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    icecap_me dut (.*);

    icecap_pixel_source source (
        .clk    (pix_clk),
        .rst_n  (pix_rst_n),
        .tdata  (pix_tdata),
        .tvalid (pix_tvalid),
        .tready (pix_tready),
        .tuser  (pix_tuser),
        .tlast  (pix_tlast)
    );

    icecap_stream_checker consumer (
        .clk    (core_clk),
        .rst_n  (core_rst_n),
        .tdata  (mv_tdata),
        .tvalid (mv_tvalid),
        .tready (mv_tready),
        .tuser  (mv_tuser),
        .tlast  (mv_tlast)
    );

    icecap_fabric fabric (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .araddr  (m_axi_araddr),
        .arlen   (m_axi_arlen),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .rdata   (m_axi_rdata),
        .rresp   (m_axi_rresp),
        .rlast   (m_axi_rlast),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready),
        .awaddr  (m_axi_awaddr),
        .awlen   (m_axi_awlen),
        .awvalid (m_axi_awvalid),
        .awready (m_axi_awready),
        .wdata   (m_axi_wdata),
        .wlast   (m_axi_wlast),
        .wvalid  (m_axi_wvalid),
        .wready  (m_axi_wready),
        .bresp   (m_axi_bresp),
        .bvalid  (m_axi_bvalid),
        .bready  (m_axi_bready)
    );

    icecap_axil_master host (
        .clk     (reg_clk),
        .rst_n   (reg_rst_n),
        .awaddr  (s_axil_awaddr),
        .awvalid (s_axil_awvalid),
        .awready (s_axil_awready),
        .wdata   (s_axil_wdata),
        .wstrb   (s_axil_wstrb),
        .wvalid  (s_axil_wvalid),
        .wready  (s_axil_wready),
        .bresp   (s_axil_bresp),
        .bvalid  (s_axil_bvalid),
        .bready  (s_axil_bready),
        .araddr  (s_axil_araddr),
        .arvalid (s_axil_arvalid),
        .arready (s_axil_arready),
        .rdata   (s_axil_rdata),
        .rresp   (s_axil_rresp),
        .rvalid  (s_axil_rvalid),
        .rready  (s_axil_rready)
    );

    icecap_scoreboard scoreboard (.*);

    // reg_clk rises on every other rising edge of core_clk, in the same time step
    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever begin
            #(core_period / 2.0);
            core_clk = 1'b1;
            reg_clk = ~reg_clk;
            #(core_period / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        #7.3;
        forever begin
            #(PIX_PERIOD / 2.0);
            pix_clk = ~pix_clk;
        end
    end

    // idle pixel clocks before the latest start of frame
    int idle_clocks = 0;
    int start_idle = -1;
    always @(negedge pix_clk) begin
        if (pix_tvalid && pix_tready) begin
            if (pix_tuser) begin
                start_idle = idle_clocks;
            end
            idle_clocks = 0;
        end else begin
            idle_clocks++;
        end
    end

    // reporting
    function automatic int errors();
        return local_errors + scoreboard.state.errors + fabric.errors + consumer.errors + host.errors;
    endfunction

    function automatic void fail(string text);
        $display("BENCH FAIL %0t: %s", $realtime, text);
        local_errors++;
    endfunction

    function automatic void note(string text);
        $display("%0t: %s", $realtime, text);
    endfunction

    task automatic finish_run();
        int total;
        scoreboard.state.final_check();
        total = errors();
        $display("%0d frames started, %0d beats, %0d skipped, %0d error responses, %0d dropped", scoreboard.state.starts_seen,
                 scoreboard.state.beats_seen, scoreboard.state.skips_total, scoreboard.state.error_beats_total, scoreboard.state.drops_total);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", total);
        end
        $finish;
    endtask

    // register access
    task automatic write_register(bit [7:0] address, bit [31:0] data);
        bit [1:0] response;
        host.write(address, data, response);
    endtask

    task automatic read_register(bit [7:0] address, output bit [31:0] data);
        bit [1:0] response;
        host.read(address, data, response);
    endtask

    // software view of the configuration
    memory     store;
    config_t   software;
    int        frame_serial = 0;
    bit [31:0] reference_offset = '0;

    function automatic bit [31:0] reference_slot(int serial);
        return REFERENCE_AREA + 32'((serial % 3) * 32'h0010_0000) + reference_offset;
    endfunction

    function automatic config_t standard(int rows);
        config_t settings;
        settings.enable = 1'b1;
        settings.frame_rows = rows;
        settings.ref_base = reference_slot(frame_serial);
        settings.ref_stride = 32'd640;
        settings.dec_base0 = DECIMATED_AREA;
        settings.dec_base1 = DECIMATED_AREA + 32'h0001_0000;
        return settings;
    endfunction

    // software clears UPDATE, writes every register and sets UPDATE again
    task automatic configure(config_t settings);
        software = settings;
        write_register(REG_CTRL, {30'b0, 1'b0, settings.enable});
        write_register(REG_FRAME_ROWS, 32'(settings.frame_rows));
        write_register(REG_REF_BASE, settings.ref_base);
        write_register(REG_REF_STRIDE, settings.ref_stride);
        write_register(REG_DEC_BASE0, settings.dec_base0);
        write_register(REG_DEC_BASE1, settings.dec_base1);
        write_register(REG_CTRL, {30'b0, 1'b1, settings.enable});
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_until(realtime at);
        if (at > $realtime) begin
            #(at - $realtime);
        end
    endtask

    function automatic realtime line_time();
        return real'(source.line_period) * PIX_PERIOD;
    endfunction

    // a start of frame after the given count has been seen and its configuration load is behind
    task automatic wait_settled(int starts, output bit seen);
        realtime limit;
        limit = $realtime + 24.0 * line_time();
        seen = 1'b0;
        while ($realtime < limit) begin
            @(negedge core_clk);
            if (scoreboard.state.starts_seen > starts && scoreboard.state.current != null) begin
                if (scoreboard.state.current.options_built) begin
                    seen = 1'b1;
                    break;
                end
            end
        end
        #200;
    endtask

    task automatic wait_line(int starts, int line);
        realtime limit;
        limit = $realtime + 40.0 * line_time();
        while ($realtime < limit) begin
            @(negedge pix_clk);
            if (scoreboard.state.starts_seen > starts && scoreboard.state.current != null) begin
                if (scoreboard.state.current.line >= line) begin
                    return;
                end
            end
        end
        fail($sformatf("line %0d of the frame after start %0d never came", line, starts));
    endtask

    // away from the falling edge where the monitors sample
    task automatic wait_line_settled(int starts, int line);
        wait_line(starts, line);
        #3.1;
    endtask

    // blank lines after a frame: two are enough for one row, whose search ends within two line times
    function automatic int blank_after(picture content);
        return content.lines > MB_SIZE ? BLANK_LINES : 2;
    endfunction

    // one frame; once its start has settled, software points the next frame at this picture

    task automatic send(picture content, int blank_lines = -1, bit reprogram = 1'b1);
        int starts;
        starts = scoreboard.state.starts_seen;
        if (blank_lines < 0) begin
            blank_lines = blank_after(content);
        end
        store.store_picture(content, reference_slot(frame_serial + 1), software.ref_stride);
        fork
            source.send_frame(content, content.lines, blank_lines);
            if (reprogram) begin
                bit seen;
                wait_settled(starts, seen);
                if (seen) begin
                    software.ref_base = reference_slot(frame_serial + 1);
                    configure(software);
                end
            end
        join
        frame_serial++;
    endtask

    function automatic picture scene(string kind, int frame, int rows);
        return source.scenes.scene(kind, frame, MB_SIZE * rows);
    endfunction

    // the next start of frame in the pixel clock after the last sample, with no idle clock between
    task automatic send_at_once(picture content, bit reprogram = 1'b1);
        source.tail_idle = 0;
        send(content, 0, reprogram);
    endtask

    // the frame after one sent at once: it started with no idle clock and was accepted
    task automatic check_at_once(bit reference);
        if (start_idle != 0) begin
            fail($sformatf("testbench: start of frame came %0d idle clocks after the last sample, expected none",
                           start_idle));
        end
        if (!scoreboard.state.current.resolved || !scoreboard.state.current.accepted) begin
            fail($sformatf("frame %0d, started at once after the last sample, was not accepted",
                           scoreboard.state.current.index));
        end else if (reference && !scoreboard.state.current.has_reference) begin
            fail($sformatf("frame %0d, started at once after the last sample, has no reference",
                           scoreboard.state.current.index));
        end else if (!reference && scoreboard.state.current.has_reference) begin
            fail($sformatf("frame %0d, started at once after the last sample, has a reference",
                           scoreboard.state.current.index));
        end
    endtask

    // how long after its start of frame the current frame waited for the search before it
    function automatic realtime acceptance_delay();
        realtime delay;
        delay = 0.0;
        if (scoreboard.state.current.previous_search != null) begin
            delay = scoreboard.state.current.previous_search.search_done_time - scoreboard.state.current.start_time;
        end
        return delay > 0.0 ? delay : 0.0;
    endfunction

    task automatic wait_quiet();
        realtime limit;
        int calm;
        limit = $realtime + 20.0 * line_time();
        calm = 0;
        while (calm < 300) begin
            @(negedge core_clk);
            if (!source.sending && scoreboard.state.beat_frames.size() == 0 && scoreboard.state.pending == null &&
                scoreboard.state.reads.size() == 0 && scoreboard.state.writes.size() == 0 && fabric.responses.size() == 0) begin
                calm++;
            end else begin
                calm = 0;
            end
            if ($realtime > limit) begin
                fail("block never went quiet");
                break;
            end
        end
    endtask

    // status and counters against the scoreboard's count
    task automatic audit(string label);
        bit [31:0] status;
        bit [31:0] frames;
        bit [31:0] drops;
        bit [31:0] skips;
        bit [31:0] failures;
        wait_quiet();
        scoreboard.state.busy_expected = 1'b0;
        scoreboard.state.status_care = 32'hFFFF_FFFD;
        scoreboard.state.audit = 1'b1;
        read_register(REG_STATUS, status);
        read_register(REG_FRAME_COUNT, frames);
        read_register(REG_DROP_COUNT, drops);
        read_register(REG_SKIP_COUNT, skips);
        read_register(REG_ERROR_COUNT, failures);
        scoreboard.state.audit = 1'b0;
        note($sformatf("%s: status %h, frames %0d, dropped %0d, skipped %0d, errors %0d", label, status, frames, drops,
                       skips, failures));
    endtask

    // busy and buffer while a frame is in progress
    task automatic check_busy();
        bit [31:0] status;
        scoreboard.state.busy_expected = 1'b1;
        scoreboard.state.status_care = 32'h0000_0007;
        scoreboard.state.audit = 1'b1;
        read_register(REG_STATUS, status);
        scoreboard.state.audit = 1'b0;
        scoreboard.state.status_care = 32'hFFFF_FFFD;
        scoreboard.state.busy_expected = 1'b0;
    endtask

    task automatic command(bit [1:0] bits);
        write_register(REG_COMMAND, {30'b0, bits});
        wait_core(16);
    endtask

    task automatic report_figures(bit limits);
        if (scoreboard.state.rows_measured == 0) begin
            fail("no macroblock row was measured");
        end
        note($sformatf("longest row latency: %s", scoreboard.state.row_latency_place));
        note($sformatf("longest macroblock interval: %s", scoreboard.state.mb_interval_place));
        $display("FIGURE row_latency_cycles %0d", scoreboard.state.row_latency_max);
        $display("FIGURE mb_interval_cycles %0d", scoreboard.state.mb_interval_max);
        if (limits && scoreboard.state.row_latency_max > ROW_LATENCY_LIMIT) begin
            fail($sformatf("row latency %0d cycles over %0d", scoreboard.state.row_latency_max, ROW_LATENCY_LIMIT));
        end
        if (limits && scoreboard.state.mb_interval_max > MB_INTERVAL_LIMIT) begin
            fail($sformatf("macroblock interval %0d cycles over %0d", scoreboard.state.mb_interval_max, MB_INTERVAL_LIMIT));
        end
    endtask

    // resets, asserted and released at any time
    task automatic core_reset(realtime length);
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
    endtask

    task automatic pix_reset(realtime length);
        pix_rst_n = 1'b0;
        #(length);
        pix_rst_n = 1'b1;
    endtask

    task automatic reg_reset(realtime length);
        reg_rst_n = 1'b0;
        #(length);
        reg_rst_n = 1'b1;
    endtask

    task automatic power_up();
        fork
            core_reset(300.0);
            pix_reset(330.0);
            reg_reset(250.0);
        join
        #1000;
    endtask

    // tests

    task automatic test_workload(int latency, int rows, int frames, bit limits);
        watchdog = 1.3 * frames * (MB_SIZE * rows + BLANK_LINES) * line_time() + 1.0e6;
        power_up();
        fabric.read_latency = latency;
        configure(standard(rows));
        for (int n = 0; n < frames; n++) begin
            send(scene("moving", n, rows));
        end
        audit("end");
        if (scoreboard.state.skips_total != 0) begin
            fail("macroblocks skipped with the fabric and consumer never stalling");
        end
        report_figures(limits);
    endtask

    task automatic test_still_stalls();
        int starts;
        realtime frame_start;
        watchdog = 12.0e6;
        power_up();
        configure(standard(1));

        // still scene: every vector is zero
        for (int n = 0; n < 2; n++) begin
            send(scene("still", n, 1));
        end
        audit("still scene");

        // stalls on every channel, two rows
        scoreboard.state.loose = 1'b1;
        fabric.arready_percent = 60;
        fabric.rvalid_percent = 75;
        fabric.awready_percent = 50;
        fabric.wready_percent = 70;
        fabric.response_latency = 3;
        fabric.response_jitter = 20;
        consumer.ready_percent = 50;
        software.frame_rows = 2;
        configure(software);
        send(scene("moving", 0, 2));

        // an address stall from line 18 to past the next start of frame: row 0 expires with line 19,
        // the next frame is dropped and the one after has no reference
        starts = scoreboard.state.starts_seen;
        fork
            begin
                for (int n = 1; n < 3; n++) begin
                    send(scene("moving", n, 2));
                end
                // ignored lines after the frame, one of them of the wrong length
                source.extra_lines = 6;
                source.fault_line = 2 * MB_SIZE + 1;
                source.fault_length = 500;
                send(scene("moving", 3, 2));
            end
            begin
                wait_line_settled(starts, MB_SIZE + 2);
                frame_start = scoreboard.state.current.start_time;
                fabric.address_hold_until = frame_start + (2 * MB_SIZE + BLANK_LINES + 1.5) * line_time();
            end
        join
        fabric.arready_percent = 100;
        fabric.rvalid_percent = 100;
        fabric.awready_percent = 100;
        fabric.wready_percent = 100;
        consumer.ready_percent = 100;
        audit("after stalls");
        if (scoreboard.state.skips_total == 0) begin
            fail("no macroblock was skipped under the stalls");
        end
        if (scoreboard.state.drops_total != 1) begin
            fail($sformatf("%0d frames dropped, expected one", scoreboard.state.drops_total));
        end
    endtask

    task automatic test_errors();
        bit [31:0] buffer0;
        bit [31:0] buffer1;
        int starts;
        watchdog = 8.0e6;
        power_up();
        // patch words in every reference slot: two SLVERR, one DECERR, one EXOKAY
        for (int slot = 0; slot < 3; slot++) begin
            bit [31:0] base;
            base = reference_slot(slot);
            store.read_response[(base + 10 * 640 + 104) >> 3] = RESP_SLVERR;
            store.read_response[(base + 5 * 640 + 328) >> 3] = RESP_SLVERR;
            store.read_response[(base + 13 * 640 + 600) >> 3] = RESP_DECERR;
            store.read_response[(base + 8 * 640 + 400) >> 3] = RESP_EXOKAY;
        end
        // decimated rows read back, and decimated rows written
        buffer0 = DECIMATED_AREA;
        buffer1 = DECIMATED_AREA + 32'h0001_0000;
        store.read_response[(buffer0 + 256 * 1 + 24) >> 3] = RESP_SLVERR;
        store.read_response[(buffer0 + 256 * 2 + 80) >> 3] = RESP_DECERR;
        store.read_response[(buffer1 + 256 * 2 + 56) >> 3] = RESP_EXOKAY;
        store.write_response[(buffer1 + 256 * 1) >> 3] = RESP_SLVERR;
        store.write_response[(buffer0 + 256 * 3) >> 3] = RESP_DECERR;
        store.write_response[(buffer1 + 256 * 2) >> 3] = RESP_EXOKAY;
        configure(standard(1));
        for (int n = 0; n < 4; n++) begin
            send(scene("moving", n, 1));
        end
        audit("error responses");
        if (scoreboard.state.error_beats_total == 0) begin
            fail("no error response was given");
        end
        command(2'b01);
        audit("sticky bits cleared");
        command(2'b10);
        audit("counters cleared");

        // write channels held over three decimated rows, so two rows wait behind the first burst
        starts = scoreboard.state.starts_seen;
        fork
            send(scene("moving", 4, 1));
            begin
                wait_line_settled(starts, 1);
                fabric.write_hold_until = scoreboard.state.current.start_time + 13.0 * line_time();
            end
        join
        command(2'b11);
        audit("both cleared");
    endtask

    task automatic test_edges();
        watchdog = 10.0e6;
        power_up();
        reference_offset = 32'h0000_0F28;
        software = standard(2);
        software.ref_base = reference_slot(frame_serial);
        software.ref_stride = 32'd648;
        configure(software);
        source.gap_percent = 4;
        for (int n = 0; n < 3; n++) begin
            send(scene("edges", n, 2));
        end
        source.gap_percent = 0;
        software.frame_rows = 1;
        software.ref_stride = 32'd1024;
        configure(software);

        // a complete frame and the next start of frame in the following pixel clock: the next frame
        // reads back every row of it for the coarse search
        send_at_once(scene("edges", 3, 1));
        send(scene("edges", 4, 1));
        audit("edges");
        check_at_once(1'b1);
    endtask

    // each reset alone in the middle of traffic
    task automatic test_resets();
        int starts;
        int rows;
        bit [31:0] data;
        bit [1:0] response;
        rows = 1;
        watchdog = 14.0e6;
        power_up();
        configure(standard(rows));
        send(scene("moving", 0, rows));
        audit("before resets");

        // the command toggle is odd from here, so a register reset must not look like a command
        command(2'b10);
        audit("counters cleared");

        // register reset during a register access, with a read in the first cycle after it
        starts = scoreboard.state.starts_seen;
        fork
            send(scene("moving", 3, rows));
            begin
                wait_line_settled(starts, 12);
                fork
                    read_register(REG_REF_STRIDE, data);
                join_none
                @(posedge reg_clk);
                #2;
                reg_reset(REG_RESET_MINIMUM);
                host.read(REG_ID, data, response, 0, 1'b1);
                read_register(REG_FRAME_ROWS, data);
                read_register(REG_CTRL, data);
            end
        join
        audit("after register reset");
        send(scene("moving", 4, rows));

        // pixel reset in a frame, with a start of frame in the first cycle after it
        starts = scoreboard.state.starts_seen;
        fork
            send(scene("moving", 5, rows), -1, 1'b0);
            begin
                wait_line_settled(starts, 10);
                pix_rst_n = 1'b0;
                source.abort = 1'b1;
                #(PIX_RESET_MINIMUM);
                @(posedge pix_clk);
                #1;
                pix_rst_n = 1'b1;
            end
        join
        // that start of frame is lost, so the block discards the frame: two lines of it are enough
        source.stop_sample = 2 * PICTURE_WIDTH;
        send(scene("moving", 6, rows), 0, 1'b0);
        send(scene("moving", 7, rows));
        audit("after pixel reset");

        // long core reset: status and counters read inside it, and a command that must do nothing
        starts = scoreboard.state.starts_seen;
        fork
            send(scene("moving", 9, rows), -1, 1'b0);
            begin
                wait_line_settled(starts, 8);
                core_rst_n = 1'b0;
                source.abort = 1'b1;
                #300;
                scoreboard.state.status_care = 32'hFFFF_FFFF;
                scoreboard.state.audit = 1'b1;
                read_register(REG_STATUS, data);
                read_register(REG_FRAME_COUNT, data);
                read_register(REG_ERROR_COUNT, data);
                scoreboard.state.audit = 1'b0;
                scoreboard.state.status_care = 32'hFFFF_FFFD;
                write_register(REG_COMMAND, 32'h3);
                #1000;
                @(posedge core_clk);
                #1;
                core_rst_n = 1'b1;
                #(30.0 * PIX_PERIOD);
            end
        join
        starts = scoreboard.state.starts_seen;
        fork
            send(scene("moving", 10, rows));
            begin
                wait_line_settled(starts, 6);
                check_busy();
            end
        join
        audit("after core reset");

        // each reset alone at its minimum length, each in the frame after the last one's recovery
        starts = scoreboard.state.starts_seen;
        fork
            send(scene("moving", 12, rows));
            begin
                wait_line_settled(starts, 16);
                #(17.0 * PIX_PERIOD);
                core_reset(CORE_RESET_MINIMUM);
            end
        join
        send(scene("moving", 13, rows));
        starts = scoreboard.state.starts_seen;
        fork
            send(scene("moving", 14, rows));
            begin
                wait_line_settled(starts, 7);
                #(333.0 * PIX_PERIOD + 3.1);
                source.abort = 1'b1;
                pix_reset(PIX_RESET_MINIMUM);
                #(30.0 * PIX_PERIOD);
            end
        join
        send(scene("moving", 15, rows));
        starts = scoreboard.state.starts_seen;
        fork
            send(scene("moving", 16, rows));
            begin
                wait_line_settled(starts, 14);
                reg_reset(REG_RESET_MINIMUM);
            end
        join
        send(scene("moving", 17, rows));
        audit("after minimum resets");

        // each reset in test mode, then the programmed registers, status and counters read back
        test_mode = 1'b1;
        #100;
        reg_reset(REG_RESET_MINIMUM);
        #100;
        core_reset(CORE_RESET_MINIMUM);
        #100;
        pix_reset(PIX_RESET_MINIMUM);
        #100;
        test_mode = 1'b0;
        #1000;
        read_register(REG_CTRL, data);
        read_register(REG_FRAME_ROWS, data);
        read_register(REG_REF_BASE, data);
        read_register(REG_DEC_BASE1, data);
        audit("after resets in test mode");
    endtask

    // minimum resets from a random start, swept across a pixel crossing
    task automatic test_reset_sweep();
        int starts;
        realtime sample_time;
        realtime phases[$];
        watchdog = 15.0e6;
        // all three together at their minimum lengths
        fork
            core_reset(CORE_RESET_MINIMUM);
            pix_reset(PIX_RESET_MINIMUM);
            reg_reset(REG_RESET_MINIMUM);
        join
        #400;
        configure(standard(1));
        send(scene("moving", 0, 1));
        send(scene("moving", 1, 1));
        audit("after power-up");

        for (int n = 0; n < 8; n++) begin
            phases.push_back(-20.0 + 13.0 * n);
        end
        for (int kind = 0; kind < 3; kind++) begin
            foreach (phases[n]) begin
                if (kind == 2 && n % 3 != 0) begin
                    continue;
                end
                starts = scoreboard.state.starts_seen;
                fork
                    send(scene("moving", 2 + n, 1), -1, 1'b0);
                    begin
                        wait_line_settled(starts, 1);
                        // a sample in line 5, where the crossing carries row 1 of the decimated picture
                        sample_time = scoreboard.state.current.start_time + (5.0 * source.line_period + 321.0) * PIX_PERIOD;
                        wait_until(sample_time + phases[n]);
                        source.abort = 1'b1;
                        case (kind)
                            0: pix_reset(PIX_RESET_MINIMUM);
                            1: core_reset(CORE_RESET_MINIMUM);
                            default: begin
                                fork
                                    core_reset(CORE_RESET_MINIMUM);
                                    begin
                                        #(PIX_PERIOD);
                                        pix_reset(PIX_RESET_MINIMUM);
                                    end
                                join
                            end
                        endcase
                    end
                join
                #(30.0 * PIX_PERIOD);
            end
        end
        send(scene("moving", 20, 1));
        send(scene("moving", 21, 1));
        audit("after sweeps");
    endtask

    // configuration around the start of frame
    task automatic test_config();
        int starts;
        bit seen;
        realtime next_start;
        config_t candidate;
        watchdog = 15.0e6;
        power_up();
        configure(standard(1));
        send(scene("moving", 0, 1));

        // UPDATE set at every core phase near a start of frame. Frames go out back to back and stop
        // after six lines, since the first decimated row write shows which configuration loaded.
        starts = scoreboard.state.starts_seen;
        fork
            for (int n = 0; n < 11; n++) begin
                source.stop_sample = 6 * PICTURE_WIDTH;
                send(scene("moving", 2 + n, 1), 0, 1'b0);
            end
            begin
                for (int n = 0; n < 10; n++) begin
                    wait_settled(starts + n, seen);
                    if (!seen) begin
                        fail("a sweep frame never started");
                        break;
                    end
                    // frames go out back to back, so the next one follows after the same period, and it
                    // is accepted once the cut frame before it has sent its skipped beats
                    if (n > 0) begin
                        next_start = scoreboard.state.current.start_time + scoreboard.state.frame_period +
                                     acceptance_delay();
                        candidate = standard(1);
                        candidate.ref_base = REFERENCE_AREA + 32'h0080_0000 + 32'((n % 2) * 32'h0004_0000);
                        candidate.ref_stride = n % 2 == 0 ? 32'd640 : 32'd1024;
                        candidate.dec_base0 = DECIMATED_AREA + 32'h0010_0000 * 32'(n);
                        candidate.dec_base1 = candidate.dec_base0 + 32'h0000_8000;
                        write_register(REG_CTRL, 32'h1);
                        write_register(REG_REF_BASE, candidate.ref_base);
                        write_register(REG_REF_STRIDE, candidate.ref_stride);
                        write_register(REG_DEC_BASE0, candidate.dec_base0);
                        write_register(REG_DEC_BASE1, candidate.dec_base1);
                        software = candidate;
                        // the write is taken about 45 ns after the call, on a register clock edge
                        wait_until(next_start - 150.0 + 40.0 * (n - 1));
                        write_register(REG_CTRL, 32'h3);
                        if (scoreboard.state.verbose > 1) begin
                            note($sformatf("UPDATE set, acceptance expected at %0t", next_start));
                        end
                    end
                end
            end
        join

        // register reset near a start of frame leaves the configuration in force or loads the whole
        // programmed one
        starts = scoreboard.state.starts_seen;
        fork
            for (int n = 0; n < 10; n++) begin
                source.stop_sample = 6 * PICTURE_WIDTH;
                send(scene("moving", 16 + n, 1), 0, 1'b0);
            end
            begin
                for (int n = 0; n < 9; n++) begin
                    wait_settled(starts + n, seen);
                    if (!seen) begin
                        fail("a sweep frame never started");
                        break;
                    end
                    // frames go out back to back, so the next one follows after the same period, and it
                    // is accepted once the cut frame before it has sent its skipped beats
                    if (n > 0) begin
                        next_start = scoreboard.state.current.start_time + scoreboard.state.frame_period +
                                     acceptance_delay();
                        candidate = standard(1);
                        candidate.dec_base0 = DECIMATED_AREA + 32'h0020_0000 + 32'h0001_0000 * 32'(n);
                        candidate.dec_base1 = DECIMATED_AREA + 32'h0030_0000 + 32'h0001_0000 * 32'(n);
                        configure(candidate);
                        wait_until(next_start - 250.0 + 44.0 * (n - 1));
                        reg_reset(REG_RESET_MINIMUM);
                        if (scoreboard.state.verbose > 1) begin
                            note($sformatf("register reset ended, acceptance expected at %0t", next_start));
                        end
                    end
                end
            end
        join
        software = standard(1);
        software.ref_base = reference_slot(frame_serial + 1);
        configure(software);
        send(scene("moving", 30, 1));
        audit("register reset sweep");

        // processing off, then on: the first frame back has no reference
        software.enable = 1'b0;
        configure(software);
        send(scene("moving", 32, 1), -1, 1'b0);
        software.enable = 1'b1;
        software.ref_base = reference_slot(frame_serial);
        configure(software);
        send(scene("moving", 33, 1));
        send(scene("moving", 34, 1));

        // registers written without UPDATE are not loaded
        write_register(REG_CTRL, 32'h1);
        write_register(REG_REF_BASE, REFERENCE_AREA + 32'h00C0_0000);
        write_register(REG_DEC_BASE0, DECIMATED_AREA + 32'h0070_0000);
        write_register(REG_DEC_BASE1, DECIMATED_AREA + 32'h0071_0000);
        send(scene("moving", 35, 1), -1, 1'b0);
        software.ref_base = reference_slot(frame_serial);
        configure(software);

        audit("enable and update");
    endtask

    task automatic check_access(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int order = 0,
                                int gap = 0);
        bit [1:0] response;
        bit [31:0] value;
        host.write(address, data, response, strobe, order, gap);
        host.read(address, value, response);
    endtask

    task automatic test_registers();
        bit [31:0] data;
        bit [1:0] write_response;
        bit [1:0] read_response;
        bit [7:0] listed[$];
        int starts;
        watchdog = 10.0e6;
        power_up();

        // reset values
        scoreboard.state.audit = 1'b1;
        scoreboard.state.status_care = 32'hFFFF_FFFF;
        for (int address = 0; address <= 8'h30; address += 4) begin
            read_register(8'(address), data);
        end
        scoreboard.state.audit = 1'b0;
        scoreboard.state.status_care = 32'hFFFF_FFFD;

        // fields, reserved bits and strobes
        listed = '{REG_CTRL, REG_REF_BASE, REG_REF_STRIDE, REG_DEC_BASE0, REG_DEC_BASE1};
        foreach (listed[n]) begin
            check_access(listed[n], 32'hFFFF_FFFF);
            check_access(listed[n], 32'hA5A5_5A5A, 4'hF, 1, 3);
            check_access(listed[n], 32'h1234_5678, 4'b0101, 2, 5);
            check_access(listed[n], 32'h0F0F_F0F0, 4'b1010);
            check_access(listed[n], 32'h0000_0000, 4'b0000);
            check_access(listed[n], 32'h0000_0000);
        end
        check_access(REG_FRAME_ROWS, 32'd1);
        check_access(REG_FRAME_ROWS, 32'd30);
        check_access(REG_FRAME_ROWS, 32'd0);
        check_access(REG_FRAME_ROWS, 32'd31);
        check_access(REG_FRAME_ROWS, 32'd17, 4'b0001);
        check_access(REG_FRAME_ROWS, 32'd0, 4'b0001);

        // read-only registers refuse writes
        check_access(REG_ID, 32'hFFFF_FFFF);
        check_access(REG_STATUS, 32'hFFFF_FFFF);
        check_access(REG_FRAME_COUNT, 32'h0000_1234);
        check_access(REG_DROP_COUNT, 32'h0000_1234);
        check_access(REG_SKIP_COUNT, 32'h0000_1234);
        check_access(REG_ERROR_COUNT, 32'h0000_1234);

        // misaligned and unlisted addresses
        check_access(8'h01, 32'hFFFF_FFFF);
        check_access(8'h06, 32'hFFFF_FFFF);
        check_access(8'h0B, 32'hFFFF_FFFF);
        check_access(8'h22, 32'h0000_0003);
        check_access(8'h34, 32'hFFFF_FFFF);
        check_access(8'h40, 32'hFFFF_FFFF);
        check_access(8'h80, 32'hFFFF_FFFF);
        check_access(8'hFC, 32'hFFFF_FFFF);
        check_access(REG_COMMAND, 32'h0000_0000);

        // slow response channels
        host.write(REG_REF_BASE, 32'h0012_3450, write_response, 4'hF, 0, 0, 6);
        host.read(REG_REF_BASE, data, read_response, 9);

        // a read and a write presented together
        for (int n = 0; n < 6; n++) begin
            fork
                host.write(REG_REF_STRIDE, 32'h0000_0100 + 32'(8 * n), write_response, 4'hF, n % 3, n % 2);
                host.read(REG_REF_STRIDE, data, read_response);
            join
        end

        if (scoreboard.state.same_cycle_accesses == 0) begin
            fail("no read was accepted in the same cycle as a write");
        end

        // frames with line errors, then commands
        configure(standard(1));
        send(scene("moving", 0, 1));
        starts = scoreboard.state.starts_seen;
        fork
            send(scene("moving", 1, 1));
            begin
                wait_line_settled(starts, 6);
                check_busy();
            end
        join
        source.fault_line = 5;
        source.fault_length = 600;
        send(scene("moving", 2, 1));
        send(scene("moving", 3, 1));
        source.fault_line = 9;
        source.fault_length = 650;
        send(scene("moving", 4, 1));
        send(scene("moving", 5, 1));
        source.stop_sample = 4 * PICTURE_WIDTH + 200;
        send(scene("moving", 6, 1), 0);
        send(scene("moving", 7, 1));
        send(scene("moving", 8, 1));
        audit("line errors");
        command(2'b01);
        audit("sticky bits cleared");
        write_register(REG_COMMAND, 32'h2);
        repeat (4) @(posedge reg_clk);
        scoreboard.state.audit = 1'b1;
        read_register(REG_FRAME_COUNT, data);
        read_register(REG_SKIP_COUNT, data);
        scoreboard.state.audit = 1'b0;
        audit("counters cleared");
    endtask

    // A frame whose macroblock (39, last_row) is still fetched when the next frame starts. The next
    // settings are programmed while its lines arrive. The consumer stalls from macroblock
    // (26, last_row) until 300 cycles after the next start of frame, so the last macroblocks are not
    // yet refined by then. The next frame starts a few cycles after the first patch read of
    // (39, last_row) is taken, and the second read is held for 600 cycles, so the rest of the patch is
    // issued once the next frame could be accepted.
    task automatic send_overlapped(picture content, int last_row, config_t next);
        int starts;
        bit seen;
        read_list_t patch;
        realtime limit;
        starts = scoreboard.state.starts_seen;
        store.store_picture(content, next.ref_base, next.ref_stride);
        fork
            source.send_frame(content, content.lines, 12);
            begin
                wait_settled(starts, seen);
                configure(next);
                wait_line(starts, MB_SIZE * (last_row + 1));
                if (!scoreboard.state.current.has_reference) begin
                    fail("the overlapped frame has no reference");
                end else begin
                    scoreboard.state.prepare_mb(scoreboard.state.current, MB_COLUMNS - 1, last_row);
                    patch = scoreboard.state.current.mb_reads[MB_COLUMNS * last_row + MB_COLUMNS - 1];
                    fabric.read_hold_until[patch[1].address] = 1.0e15;
                    limit = $realtime + 10.0 * line_time();
                    while (scoreboard.state.current.beats < MB_COLUMNS * last_row + 26 && $realtime < limit) begin
                        @(negedge core_clk);
                    end
                    consumer.hold_until = 1.0e15;
                    seen = 1'b0;
                    while (!seen && $realtime < limit) begin
                        @(negedge core_clk);
                        seen = m_axi_arvalid && m_axi_arready && m_axi_araddr == patch[0].address;
                    end
                    if (!seen) begin
                        fail($sformatf("first patch read %h of macroblock (39,%0d) never taken", patch[0].address,
                                       last_row));
                    end else begin
                        wait_core(4);
                        source.abort = 1'b1;
                    end
                    consumer.hold_until = $realtime + 300.0 * core_period;
                end
            end
        join
        frame_serial++;
        fork
            begin
                wait_core(600);
                fabric.read_hold_until.delete();
            end
        join_none
    endtask

    // the frame after ends after a few samples with an end of line
    task automatic send_short(picture content, int samples);
        source.stop_sample = samples;
        source.fault_line = 0;
        source.fault_length = samples;
        send(content, 2, 1'b0);
    endtask

    // The last macroblock's patch lines from line 2 are held past the next start of frame and then let
    // through one a line, each a cycle later than the last. Line b landing lets the engine load current
    // line b, which the new frame's line b overwrites in the same ring slot with its samples 624 to 639.
    // The frame and its reference show a still scene, so every vector is zero.
    task automatic late_refinement();
        int starts;
        int skips;
        int drops;
        bit [31:0] line_address[MB_SIZE];
        realtime start;
        starts = scoreboard.state.starts_seen;
        for (int line = 0; line < MB_SIZE; line++) begin
            line_address[line] = software.ref_base + 32'(line) * software.ref_stride + 32'd616;
        end
        for (int line = 2; line < MB_SIZE; line++) begin
            fabric.read_hold_until[line_address[line]] = 1.0e15;
        end
        skips = scoreboard.state.skips_total;
        drops = scoreboard.state.drops_total;
        fork
            begin
                send(scene("still", 1, 1), 3);
                send(scene("moving", 9, 1));
            end
            begin
                wait_line(starts + 1, 0);
                start = scoreboard.state.current.start_time;
                for (int line = 2; line < MB_SIZE; line++) begin
                    wait_until(start + (real'(source.line_period * line) + 627.0) * PIX_PERIOD +
                               real'(line - RING_LOAD_LEAD) * core_period);
                    fabric.read_hold_until[line_address[line]] = 0.0;
                end
                fabric.read_hold_until.delete();
            end
        join
        audit("after a late refinement");
        if (scoreboard.state.skips_total == skips) begin
            fail("the macroblock refined past the next start of frame was not skipped");
        end
        if (scoreboard.state.drops_total != drops + 1) begin
            fail($sformatf("%0d frames dropped, expected one", scoreboard.state.drops_total - drops));
        end
    endtask

    // the previous frame's last row still fetched or refined when the next frame starts
    task automatic test_overlap();
        config_t next;
        watchdog = 10.0e6;
        power_up();
        scoreboard.state.loose = 1'b1;
        fabric.arready_every = 12;
        configure(standard(1));
        send(scene("moving", 0, 1));

        // the next frame's base and stride programmed and committed while the patch is fetched
        next = software;
        next.ref_base = 32'h4000_0000;
        next.ref_stride = 32'd65528;
        send_overlapped(scene("moving", 1, 1), 0, next);
        send_short(scene("moving", 2, 1), 5);
        software = standard(1);
        configure(software);
        send(scene("moving", 3, 1));

        // one row, then two
        next = software;
        next.frame_rows = 2;
        next.ref_base = reference_slot(frame_serial + 1);
        send_overlapped(scene("moving", 4, 1), 0, next);
        send(scene("moving", 5, 2));

        // two rows, then one, which the next frame is searched against; the read channel is free from
        // 1,500 cycles after its start
        next = software;
        next.frame_rows = 1;
        next.ref_base = reference_slot(frame_serial + 1);
        send_overlapped(scene("moving", 6, 2), 1, next);
        fork
            send(scene("still", 0, 1));
            begin
                wait_core(1500);
                fabric.arready_every = 1;
            end
        join
        audit("after overlapped fetches");

        late_refinement();
    endtask

    // frames of 30 rows cut after a few lines by the next start of frame: each next frame is
    // accepted, since nothing of the cut one is left to search. The last cut ends with decimated
    // row 1, and the next start of frame follows its last sample at once.
    task automatic test_cut_frame();
        int cuts[5] = '{200, PICTURE_WIDTH, 15 * PICTURE_WIDTH, 4 * PICTURE_WIDTH, 8 * PICTURE_WIDTH};
        watchdog = 6.0e6;
        power_up();
        configure(standard(MAX_FRAME_ROWS));
        foreach (cuts[n]) begin
            source.stop_sample = cuts[n];
            if (n == 4) begin
                send_at_once(scene("moving", n, 2), 1'b0);
            end else begin
                send(scene("moving", n, 2), 0, 1'b0);
            end
        end
        source.fault_line = 20;
        source.fault_length = 100;
        send(scene("moving", 5, 2), 2, 1'b0);
        audit("after cut frames");
        check_at_once(1'b0);
        if (scoreboard.state.drops_total != 0) begin
            fail($sformatf("%0d frames dropped after cut frames with the fabric and consumer never stalling",
                           scoreboard.state.drops_total));
        end
    endtask

    // write channels held from a start of frame for longer than the waiting rows last
    task automatic test_write_hold();
        int starts;
        realtime start;
        watchdog = 10.0e6;
        power_up();
        scoreboard.state.rows_may_be_lost = 1'b1;
        configure(standard(3));
        for (int n = 0; n < 3; n++) begin
            starts = scoreboard.state.starts_seen;
            fork
                send(scene("moving", n, 3));
                begin
                    wait_line(starts, 0);
                    start = scoreboard.state.current.start_time;
                    case (n)
                        0: fabric.awready_hold_until = start + 43.0 * line_time();
                        1: fabric.wready_hold_until = start + 42.0 * line_time();
                        default: fabric.bvalid_hold_until = start + 62.0 * line_time();
                    endcase
                end
            join
        end

        // the responses held past the next start of frame, which is dropped while its rows are decimated
        source.stop_sample = 12 * PICTURE_WIDTH;
        send(scene("moving", 3, 3), 0, 1'b0);
        source.fault_line = 8;
        source.fault_length = 100;
        send(scene("moving", 4, 1), 2, 1'b0);
        audit("after write holds");
        if (scoreboard.state.drops_total != 1) begin
            fail($sformatf("%0d frames dropped, expected one", scoreboard.state.drops_total));
        end
        foreach (scoreboard.state.frames[n]) begin
            note($sformatf("frame %0d: %0d of %0d decimated rows written", scoreboard.state.frames[n].index,
                           scoreboard.state.frames[n].rows_claimed, 4 * scoreboard.state.frames[n].rows));
        end
    endtask

    // run control
    initial begin : main
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("watchdog_ns=%f", watchdog_override));
        $timeformat(-9, 2, " ns", 0);
        void'($value$plusargs("verbose=%d", scoreboard.state.verbose));
        store = new();
        fabric.store = store;
        scoreboard.state.store = store;
        scoreboard.state.core_period = core_period;
        scoreboard.state.pix_period = PIX_PERIOD;
        software = standard(1);
        fork
            begin
                #1;
                forever begin
                    #(10000.0);
                    if ($realtime > (watchdog_override > 0.0 ? watchdog_override : watchdog)) begin
                        fail($sformatf("watchdog: still running at %0t", $realtime));
                        finish_run();
                    end
                    if (errors() > 40) begin
                        fail("too many errors");
                        finish_run();
                    end
                end
            end
        join_none
        case (test_name)
            "workload": test_workload(32, 3, 4, 1'b1);
            "latency": test_workload(128, 2, 3, 1'b0);
            "still_stalls": test_still_stalls();
            "errors": test_errors();
            "edges": test_edges();
            "resets": test_resets();
            "reset_sweep": test_reset_sweep();
            "config": test_config();
            "registers": test_registers();
            "overlap": test_overlap();
            "cut_frame": test_cut_frame();
            "write_hold": test_write_hold();
            default: fail($sformatf("no test %s", test_name));
        endcase
        finish_run();
    end

endmodule
