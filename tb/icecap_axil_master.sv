module icecap_axil_master (
    input  logic        clk,
    input  logic        rst_n,
    output logic [7:0]  awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [7:0]  araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);
    int       errors = 0;
    int       timeout_cycles = 2000;
    bit       aborted;
    bit       response_expected;
    bit       data_expected;
    bit       response_waiting;
    bit [1:0] response_held;
    bit       data_waiting;
    bit [31:0] data_held;
    bit [1:0] data_response_held;

    initial begin
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b0;
        response_expected = 1'b0;
        data_expected = 1'b0;
        response_waiting = 1'b0;
        data_waiting = 1'b0;
        aborted = 1'b0;
    end

    // drive just after the rising edge, so the slave sampled the old value at it
    task automatic next_edge();
        @(posedge clk);
        #0.1;
    endtask

    function automatic void fail(string text);
        $display("BENCH FAIL %0t register host: %s", $realtime, text);
        errors++;
    endfunction

    always @(negedge rst_n) begin
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        arvalid <= 1'b0;
        bready <= 1'b0;
        rready <= 1'b0;
    end

    // response channels hold while stalled and answer only what was asked
    always @(negedge clk) begin
        if (rst_n) begin
            if (bvalid && !response_expected) begin
                fail("write response without a write");
            end
            if (response_waiting && (!bvalid || bresp != response_held)) begin
                fail("write response changed or withdrawn while stalled");
            end
            response_waiting = bvalid && !bready;
            response_held = bresp;
            if (rvalid && !data_expected) begin
                fail("read data without a read");
            end
            if (data_waiting && (!rvalid || rdata != data_held || rresp != data_response_held)) begin
                fail("read data changed or withdrawn while stalled");
            end
            data_waiting = rvalid && !rready;
            data_held = rdata;
            data_response_held = rresp;
        end else begin
            response_waiting = 1'b0;
            data_waiting = 1'b0;
        end
    end

    typedef struct {
        bit [7:0]  address;
        bit [31:0] data;
        bit [3:0]  strobe;
        int        order;
        int        gap;
        int        delay;
        bit        immediate;
    } request_t;

    request_t write_requests[$];
    request_t read_requests[$];
    int       write_tickets = 0;
    int       writes_done = 0;
    int       read_tickets = 0;
    int       reads_done = 0;
    bit [1:0] write_results[int];
    bit [1:0] read_results[int];
    bit [31:0] read_values[int];
    event     write_requested;
    event     read_requested;
    event     write_finished;
    event     read_finished;

    // order: 0 address and data together, 1 address first, 2 data first, gap cycles apart
    task automatic write(input bit [7:0] address, input bit [31:0] data, output bit [1:0] response,
                         input bit [3:0] strobe = 4'hF, input int order = 0, input int gap = 0,
                         input int response_delay = 0, input bit immediate = 1'b0);
        int ticket;
        ticket = write_tickets;
        write_tickets = write_tickets + 1;
        write_requests.push_back('{address: address, data: data, strobe: strobe, order: order, gap: gap,
                                   delay: response_delay, immediate: immediate});
        -> write_requested;
        while (writes_done <= ticket) begin
            @(write_finished);
        end
        response = write_results[ticket];
        write_results.delete(ticket);
    endtask

    task automatic read(input bit [7:0] address, output bit [31:0] data, output bit [1:0] response,
                        input int data_delay = 0, input bit immediate = 1'b0);
        int ticket;
        ticket = read_tickets;
        read_tickets = read_tickets + 1;
        read_requests.push_back('{address: address, data: '0, strobe: '0, order: 0, gap: 0, delay: data_delay,
                                  immediate: immediate});
        -> read_requested;
        while (reads_done <= ticket) begin
            @(read_finished);
        end
        data = read_values[ticket];
        response = read_results[ticket];
        read_values.delete(ticket);
        read_results.delete(ticket);
    endtask

    initial begin
        forever begin
            request_t request;
            bit [1:0] response;
            while (write_requests.size() == 0) begin
                @(write_requested);
            end
            request = write_requests.pop_front();
            perform_write(request.address, request.data, response, request.strobe, request.order, request.gap,
                          request.delay, request.immediate);
            write_results[writes_done] = response;
            writes_done = writes_done + 1;
            -> write_finished;
        end
    end

    initial begin
        forever begin
            request_t request;
            bit [1:0] response;
            bit [31:0] data;
            while (read_requests.size() == 0) begin
                @(read_requested);
            end
            request = read_requests.pop_front();
            perform_read(request.address, data, response, request.delay, request.immediate);
            read_values[reads_done] = data;
            read_results[reads_done] = response;
            reads_done = reads_done + 1;
            -> read_finished;
        end
    end

    task automatic perform_write(input bit [7:0] address, input bit [31:0] data, output bit [1:0] response,
                                 input bit [3:0] strobe, input int order, input int gap, input int response_delay,
                                 input bit immediate);
        bit address_done;
        bit data_done;
        bit address_started;
        bit data_started;
        bit address_taken;
        bit data_taken;
        int waited;
        int delay;
        aborted = 1'b0;
        response = 2'b00;
        if (!immediate) begin
            next_edge();
        end
        address_started = order != 2;
        data_started = order != 1;
        if (address_started) begin
            awaddr = address;
            awvalid = 1'b1;
        end
        if (data_started) begin
            wdata = data;
            wstrb = strobe;
            wvalid = 1'b1;
        end
        address_done = 1'b0;
        data_done = 1'b0;
        waited = 0;
        delay = 0;
        while (!(address_done && data_done)) begin
            @(negedge clk);
            if (!rst_n) begin
                aborted = 1'b1;
                break;
            end
            address_taken = awvalid && awready;
            data_taken = wvalid && wready;
            waited++;
            if (waited > timeout_cycles) begin
                fail($sformatf("write of %h not accepted", address));
                aborted = 1'b1;
                break;
            end
            next_edge();
            if (address_taken) begin
                address_done = 1'b1;
                awvalid = 1'b0;
            end
            if (data_taken) begin
                data_done = 1'b1;
                wvalid = 1'b0;
            end
            if ((!data_started && address_done) || (!address_started && data_done)) begin
                delay++;
            end
            if (!data_started && address_done && delay > gap) begin
                data_started = 1'b1;
                wdata = data;
                wstrb = strobe;
                wvalid = 1'b1;
            end
            if (!address_started && data_done && delay > gap) begin
                address_started = 1'b1;
                awaddr = address;
                awvalid = 1'b1;
            end
        end
        if (!aborted) begin
            response_expected = 1'b1;
            bready = response_delay == 0;
            delay = 0;
            waited = 0;
            forever begin
                @(negedge clk);
                if (!rst_n) begin
                    aborted = 1'b1;
                    break;
                end
                if (bvalid && bready) begin
                    response = bresp;
                    next_edge();
                    bready = 1'b0;
                    break;
                end
                waited++;
            if (waited > timeout_cycles) begin
                    fail($sformatf("no write response for %h", address));
                    aborted = 1'b1;
                    break;
                end
                next_edge();
                if (bvalid) begin
                    delay++;
                end
                if (bvalid && delay >= response_delay) begin
                    bready = 1'b1;
                end
            end
            response_expected = 1'b0;
        end
    endtask

    task automatic perform_read(input bit [7:0] address, output bit [31:0] data, output bit [1:0] response,
                                input int data_delay, input bit immediate);
        int waited;
        int delay;
        aborted = 1'b0;
        data = '0;
        response = 2'b00;
        if (!immediate) begin
            next_edge();
        end
        araddr = address;
        arvalid = 1'b1;
        waited = 0;
        forever begin
            @(negedge clk);
            if (!rst_n) begin
                aborted = 1'b1;
                break;
            end
            if (arvalid && arready) begin
                next_edge();
                arvalid = 1'b0;
                break;
            end
            waited++;
            if (waited > timeout_cycles) begin
                fail($sformatf("read of %h not accepted", address));
                aborted = 1'b1;
                break;
            end
            next_edge();
        end
        if (!aborted) begin
            data_expected = 1'b1;
            rready = data_delay == 0;
            delay = 0;
            waited = 0;
            forever begin
                @(negedge clk);
                if (!rst_n) begin
                    aborted = 1'b1;
                    break;
                end
                if (rvalid && rready) begin
                    data = rdata;
                    response = rresp;
                    next_edge();
                    rready = 1'b0;
                    break;
                end
                waited++;
            if (waited > timeout_cycles) begin
                    fail($sformatf("no read data for %h", address));
                    aborted = 1'b1;
                    break;
                end
                next_edge();
                if (rvalid) begin
                    delay++;
                end
                if (rvalid && delay >= data_delay) begin
                    rready = 1'b1;
                end
            end
            data_expected = 1'b0;
        end
    endtask

endmodule
