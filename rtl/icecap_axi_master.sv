module icecap_axi_master (
    input  logic        clk,
    input  logic        rst_n,

    // patch reads
    input  logic        patch_read_valid,
    output logic        patch_read_ready,
    input  logic [31:0] patch_read_address,
    input  logic [7:0]  patch_read_length,
    output logic        patch_data_valid,

    // decimated reference reads
    input  logic        dec_read_valid,
    output logic        dec_read_ready,
    input  logic [31:0] dec_read_address,
    input  logic [7:0]  dec_read_length,
    output logic        dec_data_valid,
    input  logic        dec_data_ready,

    // read data to both readers
    output logic [63:0] read_data,
    output logic        read_last,
    output logic [1:0]  read_response,

    // decimated row writes
    input  logic        dec_write_valid,
    output logic        dec_write_ready,
    input  logic [31:0] dec_write_address,
    input  logic [7:0]  dec_write_length,
    input  logic        dec_wdata_valid,
    output logic        dec_wdata_ready,
    input  logic [63:0] dec_wdata,
    input  logic        dec_wdata_last,
    output logic        dec_write_done,
    output logic [1:0]  dec_write_response,

    // error event to the counters
    output logic        axi_error,

    // axi4 master
    output logic [31:0] m_axi_araddr,
    output logic [7:0]  m_axi_arlen,
    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    input  logic [63:0] m_axi_rdata,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,
    output logic [31:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,
    output logic [63:0] m_axi_wdata,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready
);

    localparam int READ_BURSTS = 32;
    localparam int WRITE_BURSTS = 4;
    localparam int BUFFER_DEPTH = 3;

    localparam logic OWNER_PATCH = 1'b0;
    localparam logic OWNER_DEC = 1'b1;

    logic        active;

    logic        read_open;
    logic        patch_take;
    logic        dec_take;
    logic        last_grant_dec;
    logic [5:0]  read_outstanding;

    logic [READ_BURSTS-1:0] owner;
    logic [4:0]  owner_write_pointer;
    logic [4:0]  owner_read_pointer;

    logic        beat_valid;
    logic [63:0] beat_data;
    logic [1:0]  beat_response;
    logic        beat_last;
    logic        beat_owner;

    logic [63:0] buffer_data     [BUFFER_DEPTH];
    logic [1:0]  buffer_response [BUFFER_DEPTH];
    logic        buffer_last     [BUFFER_DEPTH];
    logic        buffer_owner    [BUFFER_DEPTH];
    logic [1:0]  buffer_write_pointer;
    logic [1:0]  buffer_read_pointer;
    logic [1:0]  buffer_head;
    logic [1:0]  buffer_count;
    logic [1:0]  buffer_count_next;
    logic        head_valid;
    logic        head_owner;
    logic        head_pop;

    logic        write_take;
    logic [2:0]  write_outstanding;
    logic [2:0]  data_bursts_open;
    logic        wdata_take;
    logic        wdata_last_take;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        wdata_load;

    logic        response_valid;
    logic [1:0]  response_code;

    logic        read_error;
    logic        write_error;
    logic [2:0]  error_backlog;
    logic        error_emit;
    logic        backlog_up;
    logic        backlog_down;

    // out of reset
    // every ready, to the port and to the users, waits for this flop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= 1'b1;
        end
    end

    assign m_axi_bready = active;

    // read arbitration
    // the address register takes a new request only when empty, so no port input reaches a user ready
    assign read_open = active && !m_axi_arvalid && read_outstanding != 6'(READ_BURSTS);

    assign patch_read_ready = read_open && !(dec_read_valid && !last_grant_dec);
    assign dec_read_ready = read_open && !(patch_read_valid && last_grant_dec);

    assign patch_take = patch_read_valid && patch_read_ready;
    assign dec_take = dec_read_valid && dec_read_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
            last_grant_dec <= 1'b0;
            owner_write_pointer <= '0;
        end else begin
            if (patch_take || dec_take) begin
                m_axi_arvalid <= 1'b1;
                last_grant_dec <= dec_take;
                owner_write_pointer <= owner_write_pointer + 5'd1;
            end else if (m_axi_arready) begin
                m_axi_arvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (patch_take) begin
            m_axi_araddr <= patch_read_address;
            m_axi_arlen <= patch_read_length;
        end else if (dec_take) begin
            m_axi_araddr <= dec_read_address;
            m_axi_arlen <= dec_read_length;
        end
    end

    // owner of each burst in flight, in address order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner <= '0;
        end else if (patch_take || dec_take) begin
            owner[owner_write_pointer] <= dec_take;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_outstanding <= '0;
        end else begin
            read_outstanding <= read_outstanding + 6'(patch_take || dec_take) - 6'(beat_valid && beat_last);
        end
    end

    // read data port register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= m_axi_rvalid && m_axi_rready;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= m_axi_rdata;
        beat_response <= m_axi_rresp;
        beat_last <= m_axi_rlast;
    end

    assign beat_owner = owner[owner_read_pointer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner_read_pointer <= '0;
        end else if (beat_valid && beat_last) begin
            owner_read_pointer <= owner_read_pointer + 5'd1;
        end
    end

    // read buffer
    // The pointer never reaches 3. The head index says so, to keep every read
    // of the buffer inside its entries.
    assign buffer_head = (buffer_read_pointer < 2'(BUFFER_DEPTH)) ? buffer_read_pointer : 2'd0;
    assign head_valid = buffer_count != 2'd0;
    assign head_owner = buffer_owner[buffer_head];
    assign head_pop = head_valid && (head_owner == OWNER_PATCH || dec_data_ready);

    assign buffer_count_next = buffer_count + 2'(beat_valid) - 2'(head_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write_pointer <= '0;
            buffer_read_pointer <= '0;
            buffer_count <= '0;
        end else begin
            if (beat_valid) begin
                buffer_write_pointer <= buffer_write_pointer == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_write_pointer + 2'd1;
            end
            if (head_pop) begin
                buffer_read_pointer <= buffer_read_pointer == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_read_pointer + 2'd1;
            end
            buffer_count <= buffer_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            buffer_data[buffer_write_pointer] <= beat_data;
            buffer_response[buffer_write_pointer] <= beat_response;
            buffer_last[buffer_write_pointer] <= beat_last;
            buffer_owner[buffer_write_pointer] <= beat_owner;
        end
    end

    // rready is a register, so it is lowered while the buffer can still take the beat in the
    // port register and one more beat handshaken in the cycle the flop falls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_rready <= 1'b0;
        end else begin
            m_axi_rready <= active && 3'(buffer_count_next) + 3'(m_axi_rready) < 3'(BUFFER_DEPTH);
        end
    end

    assign read_data = buffer_data[buffer_head];
    assign read_last = buffer_last[buffer_head];
    assign read_response = buffer_response[buffer_head];
    assign patch_data_valid = head_valid && head_owner == OWNER_PATCH;
    assign dec_data_valid = head_valid && head_owner == OWNER_DEC;

    // write address
    assign dec_write_ready = active && !m_axi_awvalid && write_outstanding != 3'(WRITE_BURSTS);
    assign write_take = dec_write_valid && dec_write_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_awvalid <= 1'b0;
        end else if (write_take) begin
            m_axi_awvalid <= 1'b1;
        end else if (m_axi_awready) begin
            m_axi_awvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (write_take) begin
            m_axi_awaddr <= dec_write_address;
            m_axi_awlen <= dec_write_length;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_outstanding <= '0;
        end else begin
            write_outstanding <= write_outstanding + 3'(write_take) - 3'(response_valid);
        end
    end

    // write data
    // a burst's data is taken only after its address, so it never reaches the port ahead of it
    assign dec_wdata_ready = active && !skid_valid && data_bursts_open != 3'd0;
    assign wdata_take = dec_wdata_valid && dec_wdata_ready;
    assign wdata_last_take = wdata_take && dec_wdata_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_bursts_open <= '0;
        end else begin
            data_bursts_open <= data_bursts_open + 3'(write_take) - 3'(wdata_last_take);
        end
    end

    assign wdata_load = !m_axi_wvalid || m_axi_wready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_wvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (wdata_load) begin
            m_axi_wvalid <= skid_valid || wdata_take;
            skid_valid <= 1'b0;
        end else if (wdata_take) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (wdata_load) begin
            if (skid_valid) begin
                m_axi_wdata <= skid_data;
            end else if (wdata_take) begin
                m_axi_wdata <= dec_wdata;
            end
        end else if (wdata_take) begin
            skid_data <= dec_wdata;
            skid_last <= dec_wdata_last;
        end
    end

    // the last flag is known from reset on like the valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_wlast <= 1'b0;
        end else if (wdata_load) begin
            if (skid_valid) begin
                m_axi_wlast <= skid_last;
            end else if (wdata_take) begin
                m_axi_wlast <= dec_wdata_last;
            end
        end
    end

    // write response port register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= m_axi_bvalid && m_axi_bready;
        end
    end

    always_ff @(posedge clk) begin
        response_code <= m_axi_bresp;
    end

    assign dec_write_done = response_valid;
    assign dec_write_response = response_code;

    // error events
    // a read beat and a write response can fail in the same cycle, so events wait in a small
    // backlog and leave as one pulse a cycle
    assign read_error = beat_valid && beat_response != 2'b00;
    assign write_error = response_valid && response_code != 2'b00;
    assign error_emit = read_error || write_error || error_backlog != 3'd0;
    assign backlog_up = read_error && write_error && error_backlog != 3'd7;
    assign backlog_down = !read_error && !write_error && error_backlog != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_backlog <= '0;
            axi_error <= 1'b0;
        end else begin
            error_backlog <= error_backlog + 3'(backlog_up) - 3'(backlog_down);
            axi_error <= error_emit;
        end
    end

    // port rules
    assert property (@(posedge clk) disable iff (!rst_n)
        m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr) && $stable(m_axi_arlen))
        else $error("arvalid dropped or address changed before arready");

    assert property (@(posedge clk) disable iff (!rst_n)
        m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr) && $stable(m_axi_awlen))
        else $error("awvalid dropped or address changed before awready");

    assert property (@(posedge clk) disable iff (!rst_n)
        m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wlast))
        else $error("wvalid dropped or data changed before wready");

    assert property (@(posedge clk) disable iff (!rst_n)
        m_axi_rvalid && !m_axi_rready |=> m_axi_rvalid && $stable(m_axi_rdata) && $stable(m_axi_rresp)
                                          && $stable(m_axi_rlast))
        else $error("rvalid dropped or data changed before rready");

    assert property (@(posedge clk) disable iff (!rst_n)
        m_axi_bvalid && !m_axi_bready |=> m_axi_bvalid && $stable(m_axi_bresp))
        else $error("bvalid dropped or response changed before bready");

    assert property (@(posedge clk) disable iff (!rst_n)
        beat_valid |-> read_outstanding != 6'd0)
        else $error("read beat with no burst outstanding");

    assert property (@(posedge clk) disable iff (!rst_n)
        response_valid |-> write_outstanding != 3'd0)
        else $error("write response with no burst outstanding");

    // internal invariants
    assert property (@(posedge clk) disable iff (!rst_n)
        3'(buffer_count) + 3'(beat_valid) - 3'(head_pop) <= 3'(BUFFER_DEPTH))
        else $error("read buffer overflow");

    assert property (@(posedge clk) disable iff (!rst_n)
        read_outstanding <= 6'(READ_BURSTS) && write_outstanding <= 3'(WRITE_BURSTS))
        else $error("outstanding burst count out of range");

    assert property (@(posedge clk) disable iff (!rst_n)
        !(patch_take && dec_take))
        else $error("both readers granted in one cycle");

    // user rules
    assert property (@(posedge clk) disable iff (!rst_n)
        patch_read_valid && !patch_read_ready |=> patch_read_valid && $stable(patch_read_address)
                                                  && $stable(patch_read_length))
        else $error("patch read request changed before it was taken");

    assert property (@(posedge clk) disable iff (!rst_n)
        dec_read_valid && !dec_read_ready |=> dec_read_valid && $stable(dec_read_address)
                                              && $stable(dec_read_length))
        else $error("decimated read request changed before it was taken");

    assert property (@(posedge clk) disable iff (!rst_n)
        dec_write_valid && !dec_write_ready |=> dec_write_valid && $stable(dec_write_address)
                                                && $stable(dec_write_length))
        else $error("write request changed before it was taken");

    assert property (@(posedge clk) disable iff (!rst_n)
        dec_wdata_valid && !dec_wdata_ready |=> dec_wdata_valid && $stable(dec_wdata)
                                                && $stable(dec_wdata_last))
        else $error("write data changed before it was taken");

endmodule
