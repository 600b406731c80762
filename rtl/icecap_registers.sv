module icecap_registers (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        clk,
    input  logic        rst_n,

    // axi4-lite slave
    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // configuration
    input  logic        config_stage,
    input  logic        config_commit,
    output logic        config_next_enable,
    output logic [4:0]  config_next_rows,
    output logic [4:0]  config_rows,
    output logic [31:0] config_ref_base,
    output logic [15:0] config_ref_stride,
    output logic [31:0] config_dec_base0,
    output logic [31:0] config_dec_base1,

    // status and counter events
    input  logic        status_busy,
    input  logic        status_buffer,
    input  logic        frame_counted,
    input  logic        frame_dropped,
    input  logic        line_error,
    input  logic        beat_skipped,
    input  logic        axi_error
);

    localparam logic [31:0] ID_VALUE = 32'h1CEC_0100;

    localparam logic [1:0] RESPONSE_OKAY = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
    localparam logic [1:0] RESPONSE_DECERR = 2'b11;

    localparam logic [5:0] INDEX_ID = 6'd0;
    localparam logic [5:0] INDEX_CTRL = 6'd1;
    localparam logic [5:0] INDEX_FRAME_ROWS = 6'd2;
    localparam logic [5:0] INDEX_REF_BASE = 6'd3;
    localparam logic [5:0] INDEX_REF_STRIDE = 6'd4;
    localparam logic [5:0] INDEX_DEC_BASE0 = 6'd5;
    localparam logic [5:0] INDEX_DEC_BASE1 = 6'd6;
    localparam logic [5:0] INDEX_STATUS = 6'd7;
    localparam logic [5:0] INDEX_COMMAND = 6'd8;
    localparam logic [5:0] INDEX_FRAME_COUNT = 6'd9;
    localparam logic [5:0] INDEX_DROP_COUNT = 6'd10;
    localparam logic [5:0] INDEX_SKIP_COUNT = 6'd11;
    localparam logic [5:0] INDEX_ERROR_COUNT = 6'd12;

    localparam logic [4:0]  ROWS_RESET = 5'd30;
    localparam logic [12:0] STRIDE_RESET = 13'd80;

    // register domain
    logic [1:0]  active;
    logic        core_ready_reg;

    logic        aw_held;
    logic [7:0]  aw_address;
    logic        w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strobe;

    logic        aw_take;
    logic        w_take;
    logic        ar_take;
    logic        write_fire;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic [31:0] write_mask;
    logic [5:0]  write_index;
    logic [31:0] write_old;
    logic [31:0] write_value;
    logic        write_okay;
    logic [1:0]  write_response;

    logic [5:0]  read_index;
    logic [31:0] read_value;
    logic [1:0]  read_response;

    logic        ctrl_enable;
    logic        ctrl_update;
    logic [4:0]  rows_value;
    logic [31:3] ref_base;
    logic [15:3] ref_stride;
    logic [31:8] dec_base0;
    logic [31:8] dec_base1;
    logic [1:0]  command_toggle;

    // core domain
    logic        reg_ready_core;
    logic [1:0]  toggle_sync;
    logic [1:0]  toggle_delayed;
    logic [1:0]  command_pending;
    logic [2:0]  guard_count;
    logic        guard;
    logic        clear_status;
    logic        clear_counts;

    logic        stage_update;
    logic        stage_enable;
    logic [4:0]  stage_rows;
    logic [31:3] stage_ref_base;
    logic [15:3] stage_ref_stride;
    logic [31:8] stage_dec_base0;
    logic [31:8] stage_dec_base1;
    logic        window_ok;
    logic        commit_ok;

    logic        force_enable;
    logic [4:0]  force_rows;
    logic [31:3] force_ref_base;
    logic [15:3] force_ref_stride;
    logic [31:8] force_dec_base0;
    logic [31:8] force_dec_base1;

    logic [3:0]  sticky;
    logic [15:0] frame_count;
    logic [15:0] drop_count;
    logic [15:0] skip_count;
    logic [15:0] error_count;

    // core reset status
    icecap_sync #(
        .STAGES (2)
    ) u_core_reset_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (rst_n),
        .q     (core_ready_reg)
    );

    // ready only once the core reset status has passed its synchronizer
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            active <= 2'b00;
        end else begin
            active <= {active[0], 1'b1};
        end
    end

    assign s_axil_awready = active[1] & ~aw_held & ~s_axil_bvalid;
    assign s_axil_wready = active[1] & ~w_held & ~s_axil_bvalid;
    assign s_axil_arready = active[1] & ~s_axil_rvalid;

    assign aw_take = s_axil_awvalid & s_axil_awready;
    assign w_take = s_axil_wvalid & s_axil_wready;
    assign ar_take = s_axil_arvalid & s_axil_arready;
    assign write_fire = (aw_held | aw_take) & (w_held | w_take);

    // write channels
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
        end else begin
            aw_held <= (aw_held | aw_take) & ~write_fire;
            w_held <= (w_held | w_take) & ~write_fire;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (aw_take) begin
            aw_address <= s_axil_awaddr;
        end

        if (w_take) begin
            w_data <= s_axil_wdata;
            w_strobe <= s_axil_wstrb;
        end
    end

    assign write_address = aw_held ? aw_address : s_axil_awaddr;
    assign write_data = w_held ? w_data : s_axil_wdata;
    assign write_mask = {{8{w_held ? w_strobe[3] : s_axil_wstrb[3]}},
                         {8{w_held ? w_strobe[2] : s_axil_wstrb[2]}},
                         {8{w_held ? w_strobe[1] : s_axil_wstrb[1]}},
                         {8{w_held ? w_strobe[0] : s_axil_wstrb[0]}}};
    assign write_index = write_address[7:2];

    always_comb begin
        case (write_index)
            INDEX_CTRL:       write_old = {30'd0, ctrl_update, ctrl_enable};
            INDEX_FRAME_ROWS: write_old = {27'd0, rows_value};
            INDEX_REF_BASE:   write_old = {ref_base, 3'd0};
            INDEX_REF_STRIDE: write_old = {16'd0, ref_stride, 3'd0};
            INDEX_DEC_BASE0:  write_old = {dec_base0, 8'd0};
            INDEX_DEC_BASE1:  write_old = {dec_base1, 8'd0};
            default:          write_old = 32'd0;
        endcase
    end

    assign write_value = (write_old & ~write_mask) | (write_data & write_mask);

    always_comb begin
        write_okay = 1'b0;
        write_response = RESPONSE_SLVERR;
        if (write_address[1:0] == 2'd0) begin
            case (write_index)
                INDEX_CTRL,
                INDEX_REF_BASE,
                INDEX_REF_STRIDE,
                INDEX_DEC_BASE0,
                INDEX_DEC_BASE1,
                INDEX_COMMAND: begin
                    write_okay = 1'b1;
                    write_response = RESPONSE_OKAY;
                end
                INDEX_FRAME_ROWS: begin
                    write_okay = (write_value != 32'd0) && (write_value <= 32'd30);
                    write_response = write_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
                end
                INDEX_ID,
                INDEX_STATUS,
                INDEX_FRAME_COUNT,
                INDEX_DROP_COUNT,
                INDEX_SKIP_COUNT,
                INDEX_ERROR_COUNT: begin
                    write_response = RESPONSE_SLVERR;
                end
                default: begin
                    write_response = RESPONSE_DECERR;
                end
            endcase
        end
    end

    // programmed registers
    assign write_enable = write_fire & write_okay;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_update <= 1'b0;
            rows_value <= ROWS_RESET;
            ref_base <= '0;
            ref_stride <= STRIDE_RESET;
            dec_base0 <= '0;
            dec_base1 <= '0;
            command_toggle <= 2'b00;
        end else begin
            if (write_enable && write_index == INDEX_CTRL) begin
                ctrl_enable <= write_value[0];
                ctrl_update <= write_value[1];
            end

            if (write_enable && write_index == INDEX_FRAME_ROWS) begin
                rows_value <= write_value[4:0];
            end

            if (write_enable && write_index == INDEX_REF_BASE) begin
                ref_base <= write_value[31:3];
            end

            if (write_enable && write_index == INDEX_REF_STRIDE) begin
                ref_stride <= write_value[15:3];
            end

            if (write_enable && write_index == INDEX_DEC_BASE0) begin
                dec_base0 <= write_value[31:8];
            end

            if (write_enable && write_index == INDEX_DEC_BASE1) begin
                dec_base1 <= write_value[31:8];
            end

            // a command while the core is in reset has no effect
            if (write_enable && write_index == INDEX_COMMAND) begin
                command_toggle <= command_toggle ^ (write_value[1:0] & {2{core_ready_reg}});
            end
        end
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= RESPONSE_OKAY;
        end else if (write_fire) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= write_response;
        end else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    // read channel, core domain values are timed synchronous paths
    assign read_index = s_axil_araddr[7:2];

    always_comb begin
        read_value = 32'd0;
        read_response = RESPONSE_OKAY;
        if (s_axil_araddr[1:0] != 2'd0) begin
            read_response = RESPONSE_SLVERR;
        end else begin
            case (read_index)
                INDEX_ID:          read_value = ID_VALUE;
                INDEX_CTRL:        read_value = {30'd0, ctrl_update, ctrl_enable};
                INDEX_FRAME_ROWS:  read_value = {27'd0, rows_value};
                INDEX_REF_BASE:    read_value = {ref_base, 3'd0};
                INDEX_REF_STRIDE:  read_value = {16'd0, ref_stride, 3'd0};
                INDEX_DEC_BASE0:   read_value = {dec_base0, 8'd0};
                INDEX_DEC_BASE1:   read_value = {dec_base1, 8'd0};
                INDEX_STATUS:      read_value = {20'd0, sticky, 5'd0, ~core_ready_reg, status_buffer, status_busy};
                INDEX_COMMAND:     read_value = 32'd0;
                INDEX_FRAME_COUNT: read_value = {16'd0, frame_count};
                INDEX_DROP_COUNT:  read_value = {16'd0, drop_count};
                INDEX_SKIP_COUNT:  read_value = {16'd0, skip_count};
                INDEX_ERROR_COUNT: read_value = {16'd0, error_count};
                default:           read_response = RESPONSE_DECERR;
            endcase
        end
    end

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= RESPONSE_OKAY;
            s_axil_rdata <= 32'd0;
        end else if (ar_take) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= read_response;
            s_axil_rdata <= read_value;
        end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

    // register reset and commands into the core
    icecap_sync #(
        .STAGES (2)
    ) u_reg_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (reg_rst_n),
        .q     (reg_ready_core)
    );

    for (genvar command_index = 0; command_index < 2; command_index++) begin : g_command_sync
        icecap_sync #(
            .STAGES (2)
        ) u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (command_toggle[command_index]),
            .q     (toggle_sync[command_index])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_count <= 3'd4;
        end else if (!reg_ready_core) begin
            guard_count <= 3'd4;
        end else if (guard_count != 3'd0) begin
            guard_count <= guard_count - 3'd1;
        end
    end

    assign guard = (guard_count != 3'd0) | ~reg_ready_core;

    // The difference is registered before the guard is applied, because the
    // register reset can reach the core one cycle after the toggle it clears.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_delayed <= 2'b00;
            command_pending <= 2'b00;
        end else begin
            toggle_delayed <= toggle_sync;
            command_pending <= toggle_sync ^ toggle_delayed;
        end
    end

    assign clear_status = command_pending[0] & ~guard;
    assign clear_counts = command_pending[1] & ~guard;

    // staging and commit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_update <= 1'b0;
            window_ok <= 1'b0;
        end else if (config_stage) begin
            stage_update <= ctrl_update;
            window_ok <= reg_ready_core;
        end else begin
            window_ok <= window_ok & reg_ready_core;
        end
    end

    always_ff @(posedge clk) begin
        if (config_stage) begin
            stage_enable <= ctrl_enable;
            stage_rows <= rows_value;
            stage_ref_base <= ref_base;
            stage_ref_stride <= ref_stride;
            stage_dec_base0 <= dec_base0;
            stage_dec_base1 <= dec_base1;
        end
    end

    assign commit_ok = config_commit & stage_update & window_ok & reg_ready_core;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            force_enable <= 1'b0;
            force_rows <= ROWS_RESET;
            force_ref_base <= '0;
            force_ref_stride <= STRIDE_RESET;
            force_dec_base0 <= '0;
            force_dec_base1 <= '0;
        end else if (commit_ok) begin
            force_enable <= stage_enable;
            force_rows <= stage_rows;
            force_ref_base <= stage_ref_base;
            force_ref_stride <= stage_ref_stride;
            force_dec_base0 <= stage_dec_base0;
            force_dec_base1 <= stage_dec_base1;
        end
    end

    assign config_next_enable = commit_ok ? stage_enable : force_enable;
    assign config_next_rows = commit_ok ? stage_rows : force_rows;
    assign config_rows = force_rows;
    assign config_ref_base = {force_ref_base, 3'd0};
    assign config_ref_stride = {force_ref_stride, 3'd0};
    assign config_dec_base0 = {force_dec_base0, 8'd0};
    assign config_dec_base1 = {force_dec_base1, 8'd0};

    // sticky bits, a set in the clearing cycle wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 4'd0;
        end else begin
            sticky <= (sticky & {4{~clear_status}}) | {line_error, frame_dropped, beat_skipped, axi_error};
        end
    end

    // counters, a clear wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
            drop_count <= 16'd0;
            skip_count <= 16'd0;
            error_count <= 16'd0;
        end else if (clear_counts) begin
            frame_count <= 16'd0;
            drop_count <= 16'd0;
            skip_count <= 16'd0;
            error_count <= 16'd0;
        end else begin
            frame_count <= frame_count + {15'd0, frame_counted};
            drop_count <= drop_count + {15'd0, frame_dropped};
            skip_count <= skip_count + {15'd0, beat_skipped};
            error_count <= error_count + {15'd0, axi_error};
        end
    end

endmodule
