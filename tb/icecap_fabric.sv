module icecap_fabric (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] araddr,
    input  logic [7:0]  arlen,
    input  logic        arvalid,
    output logic        arready,
    output logic [63:0] rdata,
    output logic [1:0]  rresp,
    output logic        rlast,
    output logic        rvalid,
    input  logic        rready,
    input  logic [31:0] awaddr,
    input  logic [7:0]  awlen,
    input  logic        awvalid,
    output logic        awready,
    input  logic [63:0] wdata,
    input  logic        wlast,
    input  logic        wvalid,
    output logic        wready,
    output logic [1:0]  bresp,
    output logic        bvalid,
    input  logic        bready
);
    import icecap_me_model::*;

    localparam int MAX_READS = 32;
    localparam int MAX_WRITES = 4;

    typedef struct {
        bit [31:0] address;
        int        beats;
        longint    first_edge;
    } read_burst_t;

    typedef struct {
        bit [31:0] address;
        int        beats;
        int        received;
    } write_burst_t;

    typedef struct {
        bit [1:0] response;
        longint   edge_due;
    } write_response_t;

    memory           store;
    int              read_latency = 32;
    int              arready_percent = 100;
    int              rvalid_percent = 100;
    int              awready_percent = 100;
    int              wready_percent = 100;
    int              response_latency = 2;
    int              response_jitter = 0;
    realtime         address_hold_until = 0;
    realtime         write_hold_until = 0;
    int              arready_every = 1;
    realtime         read_hold_until[bit [31:0]];
    realtime         awready_hold_until = 0;
    realtime         wready_hold_until = 0;
    realtime         bvalid_hold_until = 0;
    int              errors = 0;

    read_burst_t     reads[$];
    int              read_beat;
    write_burst_t    writes[$];
    bit [63:0]       data_beats[$];
    bit              data_lasts[$];
    write_response_t responses[$];
    int              writes_outstanding;
    longint          edge_count;

    // last presented values, for the hold rules of the address channels
    bit              read_address_waiting;
    bit [31:0]       read_address_held;
    bit [7:0]        read_length_held;
    bit              write_address_waiting;
    bit [31:0]       write_address_held;
    bit [7:0]        write_length_held;
    bit              write_data_waiting;
    bit [63:0]       write_data_held;
    bit              write_last_held;

    // outputs for the next rising edge
    logic            next_arready;
    logic            next_rvalid;
    logic [63:0]     next_rdata;
    logic [1:0]      next_rresp;
    logic            next_rlast;
    logic            next_awready;
    logic            next_wready;
    logic            next_bvalid;
    logic [1:0]      next_bresp;

    initial begin
        edge_count = 0;
        flush();
    end

    function automatic void fail(string text);
        $display("BENCH FAIL %0t fabric: %s", $realtime, text);
        errors++;
    endfunction

    function automatic void flush();
        reads.delete();
        writes.delete();
        data_beats.delete();
        data_lasts.delete();
        responses.delete();
        read_beat = 0;
        writes_outstanding = 0;
        read_address_waiting = 1'b0;
        write_address_waiting = 1'b0;
        write_data_waiting = 1'b0;
        next_arready = 1'b0;
        next_rvalid = 1'b0;
        next_rdata = '0;
        next_rresp = RESP_OKAY;
        next_rlast = 1'b0;
        next_awready = 1'b0;
        next_wready = 1'b0;
        next_bvalid = 1'b0;
        next_bresp = RESP_OKAY;
    endfunction

    function automatic bit chance(int percent);
        return percent >= 100 || int'($urandom_range(99)) < percent;
    endfunction

    // read data of the head burst; an error response carries inverted data
    function automatic void present_read();
        bit [31:0] address;
        address = reads[0].address + 32'(read_beat * 8);
        next_rresp = store.read_response_of(address);
        next_rdata = store.read_word(address);
        if (next_rresp == RESP_SLVERR || next_rresp == RESP_DECERR) begin
            next_rdata = ~next_rdata;
        end
        next_rlast = read_beat == reads[0].beats - 1;
        next_rvalid = 1'b1;
    endfunction

    // While reads are held by address, arready answers only an address already presented, so the
    // next address after a handshake is never taken unseen.
    function automatic bit read_held();
        if (read_hold_until.size() == 0) begin
            return 1'b0;
        end
        if (!arvalid || arready) begin
            return 1'b1;
        end
        return read_hold_until.exists(araddr) && $realtime < read_hold_until[araddr];
    endfunction

    always @(negedge rst_n) begin
        flush();
    end

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // handshakes at the coming rising edge, then the outputs after it
    always @(negedge clk) begin
        longint coming;
        coming = edge_count + 1;
        if (!rst_n) begin
            flush();
        end else begin
            // read address
            if (read_address_waiting && (!arvalid || araddr != read_address_held || arlen != read_length_held)) begin
                fail("read address changed or withdrawn before it was accepted");
            end
            if (arvalid && arready) begin
                read_burst_t burst;
                burst.address = araddr;
                burst.beats = int'(arlen) + 1;
                burst.first_edge = coming + longint'(read_latency);
                if (araddr[2:0] != 3'b000) begin
                    fail($sformatf("read address %h not aligned to the bus width", araddr));
                end
                if (int'(araddr[11:0]) + burst.beats * 8 > 4096) begin
                    fail($sformatf("read burst %h length %0d crosses a 4 KB boundary", araddr, burst.beats));
                end
                reads.push_back(burst);
                if (reads.size() > MAX_READS) begin
                    fail($sformatf("%0d read bursts outstanding", reads.size()));
                end
            end
            read_address_waiting = arvalid && !arready;
            read_address_held = araddr;
            read_length_held = arlen;

            // read data
            if (rvalid && rready) begin
                if (read_beat == reads[0].beats - 1) begin
                    reads.pop_front();
                    read_beat = 0;
                end else begin
                    read_beat++;
                end
                next_rvalid = 1'b0;
            end
            if (!next_rvalid && reads.size() > 0 && coming >= reads[0].first_edge - 1 && chance(rvalid_percent)) begin
                present_read();
            end

            // write address
            if (write_address_waiting && (!awvalid || awaddr != write_address_held || awlen != write_length_held)) begin
                fail("write address changed or withdrawn before it was accepted");
            end
            if (awvalid && awready) begin
                write_burst_t burst;
                burst.address = awaddr;
                burst.beats = int'(awlen) + 1;
                burst.received = 0;
                if (int'(awaddr[11:0]) + burst.beats * 8 > 4096) begin
                    fail($sformatf("write burst %h length %0d crosses a 4 KB boundary", awaddr, burst.beats));
                end
                writes.push_back(burst);
                writes_outstanding++;
                if (writes_outstanding > MAX_WRITES) begin
                    fail($sformatf("%0d write bursts outstanding", writes_outstanding));
                end
            end
            write_address_waiting = awvalid && !awready;
            write_address_held = awaddr;
            write_length_held = awlen;

            // write data follows its address: it may be taken first, but not offered first
            if (write_data_waiting && (!wvalid || wdata != write_data_held || wlast != write_last_held)) begin
                fail("write data changed or withdrawn before it was accepted");
            end
            if (wvalid && wready) begin
                if (writes.size() == 0 && !awvalid) begin
                    fail("write data offered before its address");
                end
                data_beats.push_back(wdata);
                data_lasts.push_back(wlast);
            end
            while (writes.size() > 0 && data_beats.size() > 0) begin
                write_burst_t burst;
                bit last;
                burst = writes[0];
                store.write_word(burst.address + 32'(burst.received * 8), data_beats.pop_front());
                last = data_lasts.pop_front();
                burst.received++;
                if (last != (burst.received == burst.beats)) begin
                    fail($sformatf("wlast %0d on beat %0d of %0d", last, burst.received, burst.beats));
                end
                if (burst.received == burst.beats) begin
                    write_response_t response;
                    response.response = store.write_response_of(burst.address);
                    response.edge_due = coming + longint'(response_latency) +
                                        (response_jitter > 0 ? longint'($urandom_range(response_jitter)) : 0);
                    responses.push_back(response);
                    void'(writes.pop_front());
                end else begin
                    writes[0] = burst;
                end
            end
            write_data_waiting = wvalid && !wready;
            write_data_held = wdata;
            write_last_held = wlast;

            // write response
            if (bvalid && bready) begin
                responses.pop_front();
                writes_outstanding--;
                next_bvalid = 1'b0;
            end
            if (!next_bvalid && responses.size() > 0 && coming >= responses[0].edge_due &&
                $realtime >= bvalid_hold_until) begin
                next_bvalid = 1'b1;
                next_bresp = responses[0].response;
            end

            next_arready = $realtime >= address_hold_until && chance(arready_percent) &&
                           (arready_every <= 1 || coming % longint'(arready_every) == 0) && !read_held();
            next_awready = $realtime >= write_hold_until && $realtime >= awready_hold_until && chance(awready_percent);
            next_wready = $realtime >= write_hold_until && $realtime >= wready_hold_until && chance(wready_percent);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arready <= 1'b0;
            rvalid <= 1'b0;
            rdata <= '0;
            rresp <= RESP_OKAY;
            rlast <= 1'b0;
            awready <= 1'b0;
            wready <= 1'b0;
            bvalid <= 1'b0;
            bresp <= RESP_OKAY;
        end else begin
            arready <= next_arready;
            rvalid <= next_rvalid;
            rdata <= next_rdata;
            rresp <= next_rresp;
            rlast <= next_rlast;
            awready <= next_awready;
            wready <= next_wready;
            bvalid <= next_bvalid;
            bresp <= next_bresp;
        end
    end

endmodule
