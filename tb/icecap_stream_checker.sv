module icecap_stream_checker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] tdata,
    input  logic        tvalid,
    output logic        tready,
    input  logic        tuser,
    input  logic        tlast
);
    int          ready_percent = 100;
    realtime     hold_until = 0;
    int          errors = 0;

    bit          waiting;
    logic [31:0] held_data;
    logic        held_user;
    logic        held_last;
    logic        next_ready;

    initial begin
        waiting = 1'b0;
        next_ready = 1'b0;
    end

    function automatic void fail(string text);
        $display("BENCH FAIL %0t vector port: %s", $realtime, text);
        errors++;
    endfunction

    always @(negedge clk) begin
        if (!rst_n) begin
            if (tvalid && $realtime > 100.0) begin
                fail("mv_tvalid high in reset");
            end
            waiting = 1'b0;
            next_ready = 1'b0;
        end else begin
            if (waiting && !tvalid) begin
                fail("mv_tvalid withdrawn before the beat was taken");
            end
            if (waiting && tvalid && (tdata != held_data || tuser != held_user || tlast != held_last)) begin
                fail($sformatf("beat changed while stalled: %h to %h", held_data, tdata));
            end
            waiting = tvalid && !tready;
            held_data = tdata;
            held_user = tuser;
            held_last = tlast;
            next_ready = $realtime >= hold_until && (ready_percent >= 100 || int'($urandom_range(99)) < ready_percent);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tready <= 1'b0;
        end else begin
            tready <= next_ready;
        end
    end

endmodule
